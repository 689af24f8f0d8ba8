// Core reset and abort in a response drain
`timescale 1ns/1ps

module tb_drain_reset;

  localparam real PERIOD_PLL_A = 0.904224;
  localparam real PERIOD_PLL_B = 1.356336;
  localparam real PERIOD_SMP_A = 2.034505;
  localparam real PERIOD_SMP_B = 4.069010;
  localparam real PERIOD_SCAN  = 10.0;
  localparam real DRIVE_DELAY  = 0.05;

  // Minimum reset length, 16 cycles of the sample clock
  localparam real RESET_MIN = 16 * PERIOD_SMP_A;

  // Core cycles watched after each reset or abort, well past the table generation
  localparam int WATCH_CYCLES = 2000;
  localparam int LANES = 4;

  // Core cycles from rst_smp_n falling to the correlator's stop, and the leads swept across a drain
  localparam int ABORT_REACH = 4;
  localparam int ABORT_LEADS = 6;

  localparam logic [11:0] ADDR_CTRL   = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;

  logic         clk_pll_a = 1'b0;
  logic         clk_pll_b = 1'b0;
  logic         clk_smp_a = 1'b0;
  logic         clk_smp_b = 1'b0;
  logic         clk_scan  = 1'b0;
  logic         rst_n     = 1'b0;
  logic         rst_smp_n = 1'b0;
  logic [255:0] fe_sample = '0;
  logic [7:0]   fe_valid  = '0;
  logic [7:0]   fe_tx_en;
  logic [7:0]   fe_rx_win;
  logic [15:0]  scan_out;
  logic [63:0]  coef_data;
  logic         coef_valid;
  logic         coef_last;
  logic [11:0]  s_axi_awaddr  = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata   = '0;
  logic         s_axi_wvalid  = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic [11:0]  s_axi_araddr  = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         cfg_irq;
  logic         cfg_clk;

  copepodin_cal dut (
    .clk_pll_a     (clk_pll_a),
    .clk_pll_b     (clk_pll_b),
    .clk_smp_a     (clk_smp_a),
    .clk_smp_b     (clk_smp_b),
    .clk_scan      (clk_scan),
    .rst_n         (rst_n),
    .rst_smp_n     (rst_smp_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .fe_sample     (fe_sample),
    .fe_valid      (fe_valid),
    .fe_tx_en      (fe_tx_en),
    .fe_rx_win     (fe_rx_win),
    .coef_data     (coef_data),
    .coef_valid    (coef_valid),
    .coef_last     (coef_last),
    .coef_ready    (1'b1),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (4'hf),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .cfg_irq       (cfg_irq),
    .cfg_clk       (cfg_clk)
  );

  // Free-running sources with unrelated phases
  initial begin
    #0.117;
    forever #(PERIOD_PLL_A / 2) clk_pll_a = !clk_pll_a;
  end

  initial begin
    #0.391;
    forever #(PERIOD_PLL_B / 2) clk_pll_b = !clk_pll_b;
  end

  initial begin
    #0.263;
    forever #(PERIOD_SMP_A / 2) clk_smp_a = !clk_smp_a;
  end

  initial begin
    #1.529;
    forever #(PERIOD_SMP_B / 2) clk_smp_b = !clk_smp_b;
  end

  initial begin
    #2.000;
    forever #(PERIOD_SCAN / 2) clk_scan = !clk_scan;
  end

  // Send a sample on every open window in every cycle
  bit [31:0] noise = 32'h1234_5679;

  always @(posedge clk_smp_a) begin
    logic [7:0] window;
    window = fe_rx_win;
    for (int j = 0; j < 8; j++) begin
      noise = noise ^ (noise << 13);
      noise = noise ^ (noise >> 17);
      noise = noise ^ (noise << 5);
      fe_sample[32 * j +: 32] <= #(DRIVE_DELAY) noise;
    end
    fe_valid <= #(DRIVE_DELAY) $isunknown(window) ? 8'h00 : window;
  end

  // Watch the pins of both response macros
  wire upper_write = dut.u_solver.u_resp_upper.u_macro.ce_in & dut.u_solver.u_resp_upper.u_macro.we_in;
  wire lower_write = dut.u_solver.u_resp_lower.u_macro.ce_in & dut.u_solver.u_resp_lower.u_macro.we_in;

  bit      watching = 1'b0;
  int      late_writes = 0;
  int      errors = 0;
  realtime first_late = 0.0;

  always @(posedge dut.u_solver.clk) begin
    if (watching && (upper_write === 1'b1 || lower_write === 1'b1)) begin
      if (late_writes == 0) first_late = $realtime;
      late_writes++;
    end
  end

  // AXI4-Lite accesses on cfg_clk
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge cfg_clk);
    #(DRIVE_DELAY);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    while (s_axi_awvalid || s_axi_wvalid) begin
      @(posedge cfg_clk);
      if (s_axi_awready === 1'b1) s_axi_awvalid <= #(DRIVE_DELAY) 1'b0;
      if (s_axi_wready === 1'b1) s_axi_wvalid <= #(DRIVE_DELAY) 1'b0;
      #(2 * DRIVE_DELAY);
    end
    while (s_axi_bvalid !== 1'b1) @(posedge cfg_clk);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge cfg_clk);
    #(DRIVE_DELAY);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do @(posedge cfg_clk); while (s_axi_arready !== 1'b1);
    #(DRIVE_DELAY);
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1) @(posedge cfg_clk);
    data = s_axi_rdata;
  endtask

  task automatic wait_table_ready();
    logic [31:0] status;
    for (int i = 0; i < 400; i++) begin
      axi_read(ADDR_STATUS, status);
      if (status[1] === 1'b1) return;
    end
    $error("drain_reset: TABLE_READY not set after 400 reads");
    $finish;
  endtask

  longint corr_edges = 0;
  longint drain_period = 0;

  always @(posedge dut.u_corr.clk_corr) corr_edges++;

  // Wait for the core edge at which the correlator drains the given lane
  task automatic wait_drain(input int lane, input int drains);
    int seen;
    seen = 0;
    forever begin
      @(posedge dut.u_corr.clk_corr);
      #(DRIVE_DELAY);
      if (dut.u_corr.draining === 1'b1 && dut.u_corr.drain_lane == lane) begin
        seen++;
        if (seen == drains) return;
      end
    end
  endtask

  // Watch the macros from now on, and count the writes that come
  task automatic watch(input string what);
    late_writes = 0;
    watching = 1'b1;
    repeat (WATCH_CYCLES) @(posedge clk_pll_a);
    watching = 1'b0;
    if (late_writes != 0) begin
      errors++;
      $display("drain_reset: %s: %0d response macro writes, the first at %0.3f ns, expected none", what, late_writes,
               first_late);
    end else begin
      $display("drain_reset: %s: no response macro write in %0d core cycles", what, WATCH_CYCLES);
    end
  endtask

  task automatic block_reset();
    rst_n = 1'b0;
    #(RESET_MIN);
    rst_n = 1'b1;
  endtask

  initial begin
    bit bad;
    bad = $test$plusargs("bad");

    // Release both resets and take the table
    #(RESET_MIN);
    rst_smp_n = 1'b1;
    #(1.0);
    rst_n = 1'b1;
    wait_table_ready();

    // Reset the block in each cycle of a drain, and watch until long after the table is ready again
    for (int lane = 0; lane < LANES; lane++) begin
      axi_write(ADDR_CTRL, 32'h1);
      wait_drain(lane, 2 + lane);
      $display("drain_reset: rst_n at %0.3f ns, drain of lane %0d", $realtime, lane);
      block_reset();
      watch($sformatf("rst_n in the drain of lane %0d", lane));
      wait_table_ready();
    end

    // Abort by rst_smp_n at a lead before a drain, so that the stop meets the drain in its different cycles
    for (int lead = 0; lead < ABORT_LEADS; lead++) begin
      longint drain_edge;
      axi_write(ADDR_CTRL, 32'h1);
      wait_drain(0, 2);
      drain_edge = corr_edges;
      wait_drain(0, 1);
      drain_period = corr_edges - drain_edge;
      while (corr_edges < drain_edge + 2 * drain_period - ABORT_REACH + lead) @(posedge dut.u_corr.clk_corr);
      #(DRIVE_DELAY);
      rst_smp_n = 1'b0;
      wait (dut.u_corr.stop === 1'b1);
      $display("drain_reset: stop at lead %0d, draining %b, lane %0d", lead,
               dut.u_corr.draining, dut.u_corr.drain_lane);

      // Skip the write that the stop edge still passes from the correlator's register to the macro pins
      repeat (2) @(posedge dut.u_corr.clk_corr);
      #(DRIVE_DELAY);
      watch($sformatf("abort at lead %0d", lead));
      rst_smp_n = 1'b1;
      block_reset();
      wait_table_ready();
    end

    if (errors == 0) begin
      $display("drain_reset: PASS");
    end else begin
      $display("drain_reset: FAIL, %0d cases with late response writes", errors);
      $error("drain_reset failed");
    end
    $finish;
  end

  initial begin
    #(400000.0);
    $error("drain_reset: watchdog expired");
    $finish;
  end

endmodule
