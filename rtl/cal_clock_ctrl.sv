// Clock and reset control

module cal_clock_ctrl (
  input  logic clk_pll_a,
  input  logic clk_pll_b,
  input  logic clk_smp_a,
  input  logic clk_smp_b,
  input  logic clk_scan,
  input  logic rst_n,
  input  logic rst_smp_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rate_b,
  input  logic corr_clk_en,
  input  logic solver_clk_en,
  input  logic coefmem_clk_en,
  input  logic capture_clk_en,
  input  logic stream_clk_en,
  output logic clk_core,
  output logic clk_corr,
  output logic clk_solver,
  output logic clk_coefmem,
  output logic clk_stream,
  output logic clk_smp,
  output logic clk_capture,
  output logic clk_cfg,
  output logic cfg_clk,
  output logic rst_core_n,
  output logic rst_cfg_n,
  output logic rst_smp_n_sync,
  output logic rst_smp_top_n,
  output logic rate_active,
  output logic switch_busy
);

  logic rate_select;
  logic core_on_a;
  logic core_on_b;
  logic smp_on_a;
  logic smp_on_b;
  logic [3:0] mux_state;
  logic at_a;
  logic at_b;
  logic rate_active_next;

  // Hold source A until the configuration registers leave reset
  assign rate_select = rate_b && rst_cfg_n;

  // Select the roots
  cal_clock_mux u_core_mux (
    .clk_a     (clk_pll_a),
    .clk_b     (clk_pll_b),
    .rst_n     (rst_n),
    .select    (rate_select),
    .clk_scan  (clk_scan),
    .test_mode (test_mode),
    .clk_out   (clk_core),
    .enabled_a (core_on_a),
    .enabled_b (core_on_b)
  );

  cal_clock_mux u_smp_mux (
    .clk_a     (clk_smp_a),
    .clk_b     (clk_smp_b),
    .rst_n     (rst_n),
    .select    (rate_select),
    .clk_scan  (clk_scan),
    .test_mode (test_mode),
    .clk_out   (clk_smp),
    .enabled_a (smp_on_a),
    .enabled_b (smp_on_b)
  );

  // Divide the core root for clk_cfg
  cal_clock_divider u_divider (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .clk_scan  (clk_scan),
    .test_mode (test_mode),
    .clk_div   (clk_cfg),
    .clk_port  (cfg_clk)
  );

  // Synchronize the resets
  cal_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .rst_sync_n (rst_core_n)
  );

  cal_reset_sync u_smp_reset (
    .clk        (clk_smp),
    .rst_n      (rst_n && rst_smp_n),
    .rst_sync_n (rst_smp_n_sync)
  );

  cal_reset_sync u_smp_top_reset (
    .clk        (clk_smp),
    .rst_n      (rst_n),
    .rst_sync_n (rst_smp_top_n)
  );

  // Stretch the core reset over two configuration clock edges
  cal_reset_sync #(
    .STAGES (2)
  ) u_cfg_reset (
    .clk        (clk_cfg),
    .rst_n      (rst_core_n),
    .rst_sync_n (rst_cfg_n)
  );

  // Gate the branches
  cal_clock_gate u_corr_gate (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .enable      (corr_clk_en),
    .test_enable (scan_en),
    .gated_clk   (clk_corr)
  );

  cal_clock_gate u_solver_gate (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .enable      (solver_clk_en),
    .test_enable (scan_en),
    .gated_clk   (clk_solver)
  );

  cal_clock_gate u_coefmem_gate (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .enable      (coefmem_clk_en),
    .test_enable (scan_en),
    .gated_clk   (clk_coefmem)
  );

  cal_clock_gate u_stream_gate (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .enable      (stream_clk_en),
    .test_enable (scan_en),
    .gated_clk   (clk_stream)
  );

  cal_clock_gate u_capture_gate (
    .clk         (clk_smp),
    .rst_n       (rst_smp_n_sync),
    .enable      (capture_clk_en),
    .test_enable (scan_en),
    .gated_clk   (clk_capture)
  );

  // Bring the mux enables to the core root
  cal_sync #(
    .WIDTH (4)
  ) u_mux_state_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     ({smp_on_b, smp_on_a, core_on_b, core_on_a}),
    .q     (mux_state)
  );

  // Track the mode both roots run in
  assign at_a = mux_state[0] && !mux_state[1] && mux_state[2] && !mux_state[3];
  assign at_b = !mux_state[0] && mux_state[1] && !mux_state[2] && mux_state[3];

  always_comb begin
    rate_active_next = rate_active;
    if (rate_select && at_b) begin
      rate_active_next = 1'b1;
    end else if (!rate_select && at_a) begin
      rate_active_next = 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      rate_active <= 1'b0;
      switch_busy <= 1'b0;
    end else begin
      rate_active <= rate_active_next;
      switch_busy <= rate_select != rate_active_next;
    end
  end

endmodule
