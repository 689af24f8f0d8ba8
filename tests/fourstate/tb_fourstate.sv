// Four-state reset check
`timescale 1ns/1fs

module tb_fourstate;

  localparam real PERIOD_PLL_A = 0.904224;
  localparam real PERIOD_PLL_B = 1.356336;
  localparam real PERIOD_SMP_A = 2.034505;
  localparam real PERIOD_SMP_B = 4.069010;
  localparam real PERIOD_SCAN  = 10.0;

  // Minimum low time of either reset in mode A, 16 cycles of clk_smp_a
  localparam real RESET_MIN = 16 * PERIOD_SMP_A;
  localparam real POLL_STEP = 0.010;

  logic         clk_pll_a = 1'b0;
  logic         clk_pll_b = 1'b0;
  logic         clk_smp_a = 1'b0;
  logic         clk_smp_b = 1'b0;
  logic         clk_scan  = 1'b0;
  logic         rst_n;
  logic         rst_smp_n;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic [255:0] fe_sample;
  logic [7:0]   fe_valid;
  logic [7:0]   fe_tx_en;
  logic [7:0]   fe_rx_win;
  logic [63:0]  coef_data;
  logic         coef_valid;
  logic         coef_last;
  logic         coef_ready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .fe_sample     (fe_sample),
    .fe_valid      (fe_valid),
    .fe_tx_en      (fe_tx_en),
    .fe_rx_win     (fe_rx_win),
    .coef_data     (coef_data),
    .coef_valid    (coef_valid),
    .coef_last     (coef_last),
    .coef_ready    (coef_ready),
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

  // Idle inputs
  initial begin
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    fe_sample     = '0;
    fe_valid      = '0;
    coef_ready    = 1'b1;
    s_axi_awaddr  = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b1;
    s_axi_araddr  = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b1;
  end

  // Checker state
  bit      bad;
  bit      checking;
  bit      responses_checked;
  bit      rst_n_low;
  bit      rst_smp_low;
  realtime rst_n_fall;
  realtime rst_smp_fall;
  realtime power_up_fall;
  realtime last_unknown;
  int      unknown_count;
  int      nonzero_count;

  int      fault_count [string];
  realtime fault_first [string];
  realtime fault_last [string];

  // Count faults per output and kind, printing only the first of each
  task automatic report(input string what, input string name);
    string key;
    key = {name, " ", what};
    if (!fault_count.exists(key)) begin
      fault_count[key] = 0;
      fault_first[key] = $realtime;
      $display("fourstate: %s first seen at %0.3f ns", key, $realtime);
    end
    fault_count[key]++;
    fault_last[key] = $realtime;
  endtask

  // Flag an unknown output, or a nonzero one while its reset holds it
  `define CHECK_KNOWN(sig, from) \
    if ($isunknown(sig)) begin \
      last_unknown = $realtime; \
      if (from) begin \
        unknown_count++; \
        report("unknown", `"sig`"); \
      end \
    end

  `define CHECK_LOW(sig, held) \
    if (checking && (held) && !$isunknown(sig) && (sig != '0)) begin \
      nonzero_count++; \
      report("not low in reset", `"sig`"); \
    end

  always begin
    #(POLL_STEP);
    `CHECK_KNOWN(fe_tx_en, checking)
    `CHECK_KNOWN(fe_rx_win, checking)
    `CHECK_KNOWN(coef_valid, checking)
    `CHECK_KNOWN(coef_last, checking)
    `CHECK_KNOWN(s_axi_awready, checking)
    `CHECK_KNOWN(s_axi_wready, checking)
    `CHECK_KNOWN(s_axi_bvalid, checking)
    `CHECK_KNOWN(s_axi_bresp, responses_checked)
    `CHECK_KNOWN(s_axi_arready, checking)
    `CHECK_KNOWN(s_axi_rvalid, checking)
    `CHECK_KNOWN(s_axi_rresp, responses_checked)
    `CHECK_KNOWN(cfg_irq, checking)
    `CHECK_KNOWN(cfg_clk, checking)
    `CHECK_LOW(coef_valid, rst_n_low)
    `CHECK_LOW(s_axi_awready, rst_n_low)
    `CHECK_LOW(s_axi_wready, rst_n_low)
    `CHECK_LOW(s_axi_bvalid, rst_n_low)
    `CHECK_LOW(s_axi_arready, rst_n_low)
    `CHECK_LOW(s_axi_rvalid, rst_n_low)
    `CHECK_LOW(cfg_irq, rst_n_low)
    `CHECK_LOW(fe_tx_en, rst_n_low || rst_smp_low)
    `CHECK_LOW(fe_rx_win, rst_n_low || rst_smp_low)
  end

  // Hold the low checks from the point where the specification has every output reset
  always begin
    #(POLL_STEP);
    rst_n_low   = (rst_n === 1'b0) && ($realtime - rst_n_fall >= RESET_MIN);
    rst_smp_low = (rst_smp_n === 1'b0) && ($realtime - rst_smp_fall >= PERIOD_SMP_A);
  end

  // The responses count from the first cfg_clk cycle after rst_n, where the first access may start
  always @(posedge rst_n) begin
    if (checking && !responses_checked) begin
      @(posedge cfg_clk);
      responses_checked = 1'b1;
      $display("fourstate: AXI responses checked from %0.3f ns (first cfg_clk edge after rst_n rose)", $realtime);
    end
  end

  task automatic pulse_rst_n(input real low_time);
    rst_n_fall = $realtime;
    rst_n = 1'b0;
    #(low_time);
    rst_n = 1'b1;
  endtask

  task automatic pulse_rst_smp_n(input real low_time);
    rst_smp_fall = $realtime;
    rst_smp_n = 1'b0;
    #(low_time);
    rst_smp_n = 1'b1;
  endtask

  initial begin
    bad = $test$plusargs("bad");
    rst_n = 1'bx;
    rst_smp_n = 1'b1;
    rst_n_fall = 0.0;
    rst_smp_fall = 0.0;
    last_unknown = 0.0;

    // Power up from X and assert rst_n alone
    #0.001;
    power_up_fall = $realtime;
    if (bad) begin
      $display("fourstate: +bad given, rst_n is never asserted");
      rst_n = 1'b1;
      rst_n_fall = $realtime;
      #(RESET_MIN);
      checking = 1'b1;
      #(RESET_MIN / 2);
    end else begin
      $display("fourstate: rst_n asserted from power-up at %0.3f ns", $realtime);
      fork
        pulse_rst_n(RESET_MIN * 1.5);
        begin
          #(RESET_MIN);
          checking = 1'b1;
          $display("fourstate: outputs checked from %0.3f ns (16 clk_smp_a cycles after rst_n fell)", $realtime);
        end
      join
    end
    $display("fourstate: rst_n released at %0.3f ns", $realtime);
    #3000;

    // Sample reset alone at its minimum length
    $display("fourstate: rst_smp_n alone at %0.3f ns", $realtime);
    pulse_rst_smp_n(RESET_MIN);
    #1000;

    // Block reset alone again, with known state
    $display("fourstate: rst_n alone at %0.3f ns", $realtime);
    pulse_rst_n(RESET_MIN * 1.5);
    #1000;

    // Both resets, the sample reset released last
    $display("fourstate: rst_n and rst_smp_n together at %0.3f ns", $realtime);
    fork
      pulse_rst_n(RESET_MIN);
      pulse_rst_smp_n(RESET_MIN * 1.5);
    join
    #1000;

    // Summarize
    $display("fourstate: control outputs last unknown %0.3f ns after the first rst_n fell (%0.1f clk_smp_a cycles)",
             last_unknown - power_up_fall, (last_unknown - power_up_fall) / PERIOD_SMP_A);
    foreach (fault_count[key]) begin
      $display("fourstate: %s from %0.3f to %0.3f ns, %0d samples", key, fault_first[key], fault_last[key],
               fault_count[key]);
    end
    $display("FIGURE fourstate_settle_smp_a_cycles %0.1f", (last_unknown - power_up_fall) / PERIOD_SMP_A);
    $display("FIGURE fourstate_unknown_samples %0d", unknown_count);
    $display("FIGURE fourstate_nonzero_in_reset_samples %0d", nonzero_count);
    if (unknown_count != 0 || nonzero_count != 0) begin
      $fatal(1, "fourstate: FAIL, %0d unknown and %0d nonzero samples of control outputs", unknown_count, nonzero_count);
    end
    $display("fourstate: PASS");
    $finish;
  end

endmodule
