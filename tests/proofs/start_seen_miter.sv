// Correlator start history miter

module start_seen_miter (
  input  logic         clk_core,
  input  logic         clk_corr,
  input  logic         clk_scan,
  input  logic         rst_n,

  // Configuration port and status
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  input  logic         s_axi_rready,
  input  logic         cfg_busy,
  input  logic         cfg_start_pending,
  input  logic         cfg_table_ready,
  input  logic         stream_busy,
  input  logic         cfg_smp_reset,
  input  logic         cfg_rate_active,
  input  logic         switch_busy,
  input  logic         done_toggle,
  input  logic         cfg_abort_toggle,
  input  logic [2:0]   cfg_abort_cause,
  input  logic [7:0]   cfg_late_panels,
  input  logic [127:0] delay,
  input  logic [127:0] phase,
  input  logic [127:0] gain,
  input  logic [7:0]   rounds,

  // Correlator inputs other than the start toggle
  input  logic         rate_active,
  input  logic [7:0]   guard,
  input  logic [6:0]   pilot_base,
  input  logic [6:0]   pilot_step,
  input  logic         smp_reset_n,
  input  logic         sched_abort_toggle,
  input  logic [1:0]   sched_abort_cause,
  input  logic [7:0]   sched_late_panels,
  input  logic [63:0]  capture_wcount_gray,
  input  logic [3:0]   lane_result_valid,
  input  logic [127:0] lane_result_re,
  input  logic [127:0] lane_result_im,
  input  logic         twiddle_wr_en,
  input  logic [6:0]   twiddle_wr_addr,
  input  logic [63:0]  twiddle_wr_data,
  input  logic         table_ready,
  input  logic         solver_idle,
  input  logic         solver_done_toggle,

  // Read data of the twiddle macro, the same in both copies
  input  logic [63:0]  twiddle_read_data
);

  logic clk_cfg;
  logic cfg_clk;
  logic rst_core_n;
  logic rst_cfg_n;
  logic cfg_start_toggle;
  logic started = 1'b0;

  // Reset and divide as the clock control does, in a functional mode
  cal_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .rst_sync_n (rst_core_n)
  );

  cal_clock_divider u_divider (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .clk_scan  (clk_scan),
    .test_mode (1'b0),
    .clk_div   (clk_cfg),
    .clk_port  (cfg_clk)
  );

  cal_reset_sync #(
    .STAGES (2)
  ) u_cfg_reset (
    .clk        (clk_cfg),
    .rst_n      (rst_core_n),
    .rst_sync_n (rst_cfg_n)
  );

  // Configuration registers
  cal_cfg_regs u_cfg (
    .clk           (clk_cfg),
    .rst_n         (rst_cfg_n),
    .test_enable   (1'b0),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (s_axi_rready),
    .busy          (cfg_busy),
    .start_pending (cfg_start_pending),
    .table_ready   (cfg_table_ready),
    .stream_busy   (stream_busy),
    .smp_reset     (cfg_smp_reset),
    .rate_active   (cfg_rate_active),
    .switch_busy   (switch_busy),
    .done_toggle   (done_toggle),
    .abort_toggle  (cfg_abort_toggle),
    .abort_cause   (cfg_abort_cause),
    .late_panels   (cfg_late_panels),
    .delay         (delay),
    .phase         (phase),
    .gain          (gain),
    .rounds        (rounds),
    .start_toggle  (cfg_start_toggle),
    .rate_b        (),
    .guard         (),
    .timeout       (),
    .pilot_base    (),
    .pilot_step    (),
    .turnaround    (),
    .irq           ()
  );

  // Original and mutant correlator control, every output packed into one vector
  `define CORR_OUTPUTS(prefix) \
    .busy (``prefix``_out[0]), \
    .start_pending (``prefix``_out[1]), \
    .abort_toggle (``prefix``_out[2]), \
    .abort_cause (``prefix``_out[5:3]), \
    .late_panels (``prefix``_out[13:6]), \
    .smp_reset (``prefix``_out[14]), \
    .start_toggle (``prefix``_out[15]), \
    .prepare_toggle (``prefix``_out[16]), \
    .release_toggle (``prefix``_out[17]), \
    .capture_read_en (``prefix``_out[25:18]), \
    .capture_read_addr (``prefix``_out[31:26]), \
    .lane_sample_valid (``prefix``_out[35:32]), \
    .lane_bin_first (``prefix``_out[36]), \
    .lane_bin_last (``prefix``_out[37]), \
    .lane_half_sel (``prefix``_out[38]), \
    .lane_source_sel (``prefix``_out[39]), \
    .lane_twiddle (``prefix``_out[103:40]), \
    .resp_wr_valid (``prefix``_out[104]), \
    .resp_wr_upper (``prefix``_out[105]), \
    .resp_wr_addr (``prefix``_out[113:106]), \
    .resp_wr_data (``prefix``_out[241:114]), \
    .turn_done (``prefix``_out[242]), \
    .turn_index (``prefix``_out[245:243]), \
    .round_start (``prefix``_out[246]), \
    .round_abort (``prefix``_out[247]), \
    .corr_clk_en (``prefix``_out[248]), \
    .solver_clk_en (``prefix``_out[249])

  `define CORR_INPUTS \
    .clk (clk_core), \
    .clk_corr (clk_corr), \
    .rst_n (rst_core_n), \
    .test_enable (1'b0), \
    .cfg_start_toggle (cfg_start_toggle), \
    .rate_active (rate_active), \
    .guard (guard), \
    .pilot_base (pilot_base), \
    .pilot_step (pilot_step), \
    .smp_reset_n (smp_reset_n), \
    .sched_abort_toggle (sched_abort_toggle), \
    .sched_abort_cause (sched_abort_cause), \
    .sched_late_panels (sched_late_panels), \
    .capture_wcount_gray (capture_wcount_gray), \
    .lane_result_valid (lane_result_valid), \
    .lane_result_re (lane_result_re), \
    .lane_result_im (lane_result_im), \
    .twiddle_wr_en (twiddle_wr_en), \
    .twiddle_wr_addr (twiddle_wr_addr), \
    .twiddle_wr_data (twiddle_wr_data), \
    .table_ready (table_ready), \
    .solver_idle (solver_idle), \
    .solver_done_toggle (solver_done_toggle)

  logic [249:0] gold_out;
  logic [249:0] mutant_out;

  cal_corr_ctrl #(
    .LANES (4)
  ) u_gold (
    `CORR_INPUTS,
    `CORR_OUTPUTS(gold)
  );

  cal_corr_ctrl_mutant #(
    .LANES (4)
  ) u_mutant (
    `CORR_INPUTS,
    `CORR_OUTPUTS(mutant)
  );

  // Start from a block reset, as at power-up
  always_ff @(posedge clk_core) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // The start history of the copies may differ only while the correlator is in reset
`ifdef HISTORY
  always_comb begin
    if (started && rst_core_n) begin
      assert (u_gold.start_seen == u_mutant.start_seen);
    end
  end
`else
  // Take the history as proved, then compare the outputs and the pins of both twiddle macros, which must agree
  // for their read data to agree
  always_comb begin
    if (started && rst_core_n) begin
      assume (u_gold.start_seen == u_mutant.start_seen);
    end
  end

  always_comb begin
    if (started) begin
      assert (gold_out == mutant_out);
      assert (u_gold.u_twiddle_ram.enable_pin == u_mutant.u_twiddle_ram.enable_pin);
      assert (u_gold.u_twiddle_ram.write_pin == u_mutant.u_twiddle_ram.write_pin);
      assert (u_gold.u_twiddle_ram.addr_pin == u_mutant.u_twiddle_ram.addr_pin);
      assert (u_gold.u_twiddle_ram.data_pin == u_mutant.u_twiddle_ram.data_pin);
    end
  end
`endif

endmodule

// Twiddle macro cut at its read data
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        ce_in,
  input  logic        clk,
  input  logic [63:0] wd_in,
  input  logic        we_in
);

  assign rd_out = start_seen_miter.twiddle_read_data;

endmodule
