// Glitch-free clock mux

module cal_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_n,
  input  logic select,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk_out,
  output logic enabled_a,
  output logic enabled_b
);

  logic [1:0] sync_a;
  logic [1:0] sync_b;
  logic       gated_a;
  logic       gated_b;
  logic       functional_n;
  logic       scan_n;
  logic       test_mode_n;

  // Synchronize the request into source A
  // Each side's request waits for the other side's enable to be off, so the two never overlap.
  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      sync_a <= 2'b11;
    end else begin
      sync_a <= {sync_a[0], !select && !enabled_b};
    end
  end

  // Synchronize the request into source B
  always_ff @(posedge clk_b or negedge rst_n) begin
    if (!rst_n) begin
      sync_b <= 2'b00;
    end else begin
      sync_b <= {sync_b[0], select && !enabled_a};
    end
  end

  assign enabled_a = sync_a[1];
  assign enabled_b = sync_b[1];

  // Gate each source in its low phase
  ICGx1_ASAP7_75t_R u_gate_a (
    .CLK  (clk_a),
    .ENA  (enabled_a),
    .SE   (1'b0),
    .GCLK (gated_a)
  );

  ICGx1_ASAP7_75t_R u_gate_b (
    .CLK  (clk_b),
    .ENA  (enabled_b),
    .SE   (1'b0),
    .GCLK (gated_b)
  );

  // Gate the scan clock by test_mode, so that the test mux's scan input stays high in the functional modes. Its
  // functional arc then has one delay, where a running scan clock changed it from cycle to cycle.
  NAND2xp5_ASAP7_75t_R u_scan_gate (
    .A (clk_scan),
    .B (test_mode),
    .Y (scan_n)
  );

  INVx1_ASAP7_75t_R u_test_invert (
    .A (test_mode),
    .Y (test_mode_n)
  );

  // Combine the gated sources and block them in test mode
  // The two inverting stages to the root cancel most of each other's rise and fall error.
  OAI21x1_ASAP7_75t_R u_combine (
    .A1 (gated_a),
    .A2 (gated_b),
    .B  (test_mode_n),
    .Y  (functional_n)
  );

  // Select the scan clock in test mode
  NAND2x1p5_ASAP7_75t_R u_test_mux (
    .A (functional_n),
    .B (scan_n),
    .Y (clk_out)
  );

endmodule
