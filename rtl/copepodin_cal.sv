// Copepodin-CAL top

module copepodin_cal #(
  parameter LANES = 4
) (
  input  logic         clk_pll_a,
  input  logic         clk_pll_b,
  input  logic         clk_smp_a,
  input  logic         clk_smp_b,
  input  logic         clk_scan,
  input  logic         rst_n,
  input  logic         rst_smp_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic [255:0] fe_sample,
  input  logic [7:0]   fe_valid,
  output logic [7:0]   fe_tx_en,
  output logic [7:0]   fe_rx_win,

  output logic [63:0]  coef_data,
  output logic         coef_valid,
  output logic         coef_last,
  input  logic         coef_ready,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic         cfg_irq,
  output logic         cfg_clk
);

  localparam int PASSES = 8 / LANES;
  localparam int SELECT_BITS = (PASSES > 2) ? $clog2(PASSES) : 1;

  // Clocks and resets
  logic clk_core;
  logic clk_corr;
  logic clk_solver;
  logic clk_coefmem;
  logic clk_stream;
  logic clk_smp;
  logic clk_capture;
  logic clk_cfg;
  logic rst_core_n;
  logic rst_cfg_n;
  logic rst_smp_n_sync;
  logic rst_smp_top_n;
  logic rate_active;
  logic switch_busy;
  logic corr_clk_en;
  logic solver_clk_en;
  logic coefmem_clk_en;
  logic capture_clk_en;
  logic stream_clk_en;

  // Configuration
  logic         cfg_start_toggle;
  logic         rate_b;
  logic [7:0]   guard;
  logic [15:0]  timeout;
  logic [6:0]   pilot_base;
  logic [6:0]   pilot_step;
  logic [63:0]  turnaround;
  logic         busy;
  logic         start_pending;
  logic         smp_reset;
  logic         corr_abort_toggle;
  logic [2:0]   corr_abort_cause;
  logic [7:0]   corr_late_panels;

  // Scheduler and captures
  logic         sched_start_toggle;
  logic         prepare_toggle;
  logic         release_toggle;
  logic         sched_abort_toggle;
  logic [1:0]   sched_abort_cause;
  logic [7:0]   sched_late_panels;
  logic [7:0]   capture_arm;
  logic [7:0]   capture_full;
  logic [63:0]  capture_wcount_gray;
  logic [7:0]   capture_read_en;
  logic [5:0]   capture_read_addr;
  logic [511:0] capture_read_data;

  // Lanes
  logic [LANES-1:0]       lane_sample_valid;
  logic                   lane_bin_first;
  logic                   lane_bin_last;
  logic                   lane_half_sel;
  logic [SELECT_BITS-1:0] lane_source_sel;
  logic [63:0]            lane_twiddle;
  logic [LANES-1:0]       lane_result_valid;
  logic [32*LANES-1:0]    lane_result_re;
  logic [32*LANES-1:0]    lane_result_im;

  // Solver and coefficients
  logic         twiddle_wr_en;
  logic [6:0]   twiddle_wr_addr;
  logic [63:0]  twiddle_wr_data;
  logic         table_ready;
  logic         solver_idle;
  logic         done_toggle;
  logic         resp_wr_valid;
  logic         resp_wr_upper;
  logic [7:0]   resp_wr_addr;
  logic [127:0] resp_wr_data;
  logic         turn_done;
  logic [2:0]   turn_index;
  logic         round_start;
  logic         round_abort;
  logic         coef_wr_en;
  logic [6:0]   coef_wr_addr;
  logic [63:0]  coef_wr_data;
  logic         coef_writing;
  logic [7:0]   rounds;
  logic [127:0] delay;
  logic [127:0] phase;
  logic [127:0] gain;
  logic         stream_busy;
  logic         stream_valid;

  cal_clock_ctrl u_clocks (
    .clk_pll_a      (clk_pll_a),
    .clk_pll_b      (clk_pll_b),
    .clk_smp_a      (clk_smp_a),
    .clk_smp_b      (clk_smp_b),
    .clk_scan       (clk_scan),
    .rst_n          (rst_n),
    .rst_smp_n      (rst_smp_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .rate_b         (rate_b),
    .corr_clk_en    (corr_clk_en),
    .solver_clk_en  (solver_clk_en),
    .coefmem_clk_en (coefmem_clk_en),
    .capture_clk_en (capture_clk_en),
    .stream_clk_en  (stream_clk_en),
    .clk_core       (clk_core),
    .clk_corr       (clk_corr),
    .clk_solver     (clk_solver),
    .clk_coefmem    (clk_coefmem),
    .clk_stream     (clk_stream),
    .clk_smp        (clk_smp),
    .clk_capture    (clk_capture),
    .clk_cfg        (clk_cfg),
    .cfg_clk        (cfg_clk),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .rst_smp_n_sync (rst_smp_n_sync),
    .rst_smp_top_n  (rst_smp_top_n),
    .rate_active    (rate_active),
    .switch_busy    (switch_busy)
  );

  cal_cfg_regs u_cfg (
    .clk           (clk_cfg),
    .rst_n         (rst_cfg_n),
    .test_enable   (scan_en),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .busy          (busy),
    .start_pending (start_pending),
    .table_ready   (table_ready),
    .stream_busy   (stream_busy),
    .smp_reset     (smp_reset),
    .rate_active   (rate_active),
    .switch_busy   (switch_busy),
    .done_toggle   (done_toggle),
    .abort_toggle  (corr_abort_toggle),
    .abort_cause   (corr_abort_cause),
    .late_panels   (corr_late_panels),
    .delay         (delay),
    .phase         (phase),
    .gain          (gain),
    .rounds        (rounds),
    .start_toggle  (cfg_start_toggle),
    .rate_b        (rate_b),
    .guard         (guard),
    .timeout       (timeout),
    .pilot_base    (pilot_base),
    .pilot_step    (pilot_step),
    .turnaround    (turnaround),
    .irq           (cfg_irq)
  );

  cal_pilot_sched u_sched (
    .clk            (clk_smp),
    .rst_n          (rst_smp_n_sync),
    .rst_top_n      (rst_smp_top_n),
    .test_enable    (scan_en),
    .start_toggle   (sched_start_toggle),
    .prepare_toggle (prepare_toggle),
    .release_toggle (release_toggle),
    .guard          (guard),
    .timeout        (timeout),
    .turnaround     (turnaround),
    .capture_full   (capture_full),
    .fe_tx_en       (fe_tx_en),
    .fe_rx_win      (fe_rx_win),
    .capture_arm    (capture_arm),
    .abort_toggle   (sched_abort_toggle),
    .abort_cause    (sched_abort_cause),
    .late_panels    (sched_late_panels),
    .capture_clk_en (capture_clk_en)
  );

  // Capture one buffer per panel
  for (genvar panel = 0; panel < 8; panel++) begin : u_capture
    cal_capture u_capture (
      .clk_capture (clk_capture),
      .rst_smp_n   (rst_smp_n_sync),
      .sample      (fe_sample[32*panel +: 32]),
      .valid       (fe_valid[panel]),
      .window      (fe_rx_win[panel]),
      .arm         (capture_arm[panel]),
      .full        (capture_full[panel]),
      .wcount_gray (capture_wcount_gray[8*panel +: 8]),
      .clk_corr    (clk_corr),
      .rst_core_n  (rst_core_n),
      .read_en     (capture_read_en[panel]),
      .read_addr   (capture_read_addr),
      .read_data   (capture_read_data[64*panel +: 64])
    );
  end

  cal_corr_ctrl #(
    .LANES (LANES)
  ) u_corr (
    .clk                 (clk_core),
    .clk_corr            (clk_corr),
    .rst_n               (rst_core_n),
    .test_enable         (scan_en),
    .cfg_start_toggle    (cfg_start_toggle),
    .rate_active         (rate_active),
    .guard               (guard),
    .pilot_base          (pilot_base),
    .pilot_step          (pilot_step),
    .busy                (busy),
    .start_pending       (start_pending),
    .abort_toggle        (corr_abort_toggle),
    .abort_cause         (corr_abort_cause),
    .late_panels         (corr_late_panels),
    .smp_reset           (smp_reset),
    .smp_reset_n         (rst_smp_n_sync),
    .sched_abort_toggle  (sched_abort_toggle),
    .sched_abort_cause   (sched_abort_cause),
    .sched_late_panels   (sched_late_panels),
    .capture_wcount_gray (capture_wcount_gray),
    .start_toggle        (sched_start_toggle),
    .prepare_toggle      (prepare_toggle),
    .release_toggle      (release_toggle),
    .capture_read_en     (capture_read_en),
    .capture_read_addr   (capture_read_addr),
    .lane_sample_valid   (lane_sample_valid),
    .lane_bin_first      (lane_bin_first),
    .lane_bin_last       (lane_bin_last),
    .lane_half_sel       (lane_half_sel),
    .lane_source_sel     (lane_source_sel),
    .lane_twiddle        (lane_twiddle),
    .lane_result_valid   (lane_result_valid),
    .lane_result_re      (lane_result_re),
    .lane_result_im      (lane_result_im),
    .twiddle_wr_en       (twiddle_wr_en),
    .twiddle_wr_addr     (twiddle_wr_addr),
    .twiddle_wr_data     (twiddle_wr_data),
    .table_ready         (table_ready),
    .solver_idle         (solver_idle),
    .solver_done_toggle  (done_toggle),
    .resp_wr_valid       (resp_wr_valid),
    .resp_wr_upper       (resp_wr_upper),
    .resp_wr_addr        (resp_wr_addr),
    .resp_wr_data        (resp_wr_data),
    .turn_done           (turn_done),
    .turn_index          (turn_index),
    .round_start         (round_start),
    .round_abort         (round_abort),
    .corr_clk_en         (corr_clk_en),
    .solver_clk_en       (solver_clk_en)
  );

  // Correlate in lanes
  // Lane l reads buffers l, l + LANES and so on, the first of them in the low word.
  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    logic [64*PASSES-1:0] sample_word;

    for (genvar pass = 0; pass < PASSES; pass++) begin : source
      assign sample_word[64*pass +: 64] = capture_read_data[64*(lane + LANES*pass) +: 64];
    end

    cal_corr_lane #(
      .LANES (LANES)
    ) u_lane (
      .clk          (clk_corr),
      .rst_n        (rst_core_n),
      .sample_word  (sample_word),
      .source_sel   (lane_source_sel),
      .half_sel     (lane_half_sel),
      .twiddle      (lane_twiddle),
      .sample_valid (lane_sample_valid[lane]),
      .bin_first    (lane_bin_first),
      .bin_last     (lane_bin_last),
      .result_valid (lane_result_valid[lane]),
      .result_re    (lane_result_re[32*lane +: 32]),
      .result_im    (lane_result_im[32*lane +: 32])
    );
  end

  cal_solver u_solver (
    .clk             (clk_solver),
    .rst_n           (rst_core_n),
    .resp_wr_valid   (resp_wr_valid),
    .resp_wr_upper   (resp_wr_upper),
    .resp_wr_addr    (resp_wr_addr),
    .resp_wr_data    (resp_wr_data),
    .turn_done       (turn_done),
    .turn_index      (turn_index),
    .round_start     (round_start),
    .round_abort     (round_abort),
    .twiddle_wr_en   (twiddle_wr_en),
    .twiddle_wr_addr (twiddle_wr_addr),
    .twiddle_wr_data (twiddle_wr_data),
    .table_ready     (table_ready),
    .coef_wr_en      (coef_wr_en),
    .coef_wr_addr    (coef_wr_addr),
    .coef_wr_data    (coef_wr_data),
    .coef_writing    (coef_writing),
    .done_toggle     (done_toggle),
    .idle            (solver_idle),
    .rounds          (rounds),
    .delay           (delay),
    .phase           (phase),
    .gain            (gain)
  );

  cal_coef_stream u_coef (
    .clk            (clk_core),
    .clk_stream     (clk_stream),
    .clk_coefmem    (clk_coefmem),
    .rst_n          (rst_core_n),
    .coef_wr_en     (coef_wr_en),
    .coef_wr_addr   (coef_wr_addr),
    .coef_wr_data   (coef_wr_data),
    .coef_writing   (coef_writing),
    .done_toggle    (done_toggle),
    .coef_ready     (coef_ready),
    .coef_data      (coef_data),
    .coef_valid     (stream_valid),
    .coef_last      (coef_last),
    .stream_busy    (stream_busy),
    .coefmem_clk_en (coefmem_clk_en),
    .stream_clk_en  (stream_clk_en)
  );

  // Hold the stream invalid from the moment rst_n falls
  assign coef_valid = stream_valid && rst_core_n;

  // Scan chains are connected by scan insertion
  assign scan_out = 16'd0;

endmodule
