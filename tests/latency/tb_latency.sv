// Strobe to first written sample
`timescale 1ns/1fs

// Capture macro of panel p, the one place that names the design's hierarchy
`define CAPTURE_MACRO(p) dut.u_capture[p].u_capture.u_ram.u_macro

module tb_latency;

  localparam real PERIOD_PLL_A = 0.904224;
  localparam real PERIOD_PLL_B = 1.356336;
  localparam real PERIOD_SMP_A = 2.034505;
  localparam real PERIOD_SMP_B = 4.069010;
  localparam real PERIOD_SCAN  = 10.0;
  localparam real RESET_MIN    = 16 * PERIOD_SMP_A;

  localparam real LATENCY_MAX = 5.0;
  localparam int  GUARD       = 32;

  localparam logic [11:0] ADDR_CTRL       = 12'h000;
  localparam logic [11:0] ADDR_STATUS     = 12'h004;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h00c;
  localparam logic [11:0] ADDR_GUARD      = 12'h010;
  localparam logic [11:0] ADDR_TURNAROUND = 12'h020;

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

  // Front end: valid samples from the cycle after it sees a window open
  // With +bad it answers three cycles later, which must break the limit.
  bit         mode_b;
  bit         bad;
  logic [7:0] window_seen [3];
  wire        fe_clk = mode_b ? clk_smp_b : clk_smp_a;

  always @(posedge fe_clk) begin
    window_seen[0] <= fe_rx_win;
    window_seen[1] <= window_seen[0];
    window_seen[2] <= window_seen[1];
    fe_valid       <= bad ? window_seen[2] : fe_rx_win;
    for (int panel = 0; panel < 8; panel++) begin
      fe_sample[32 * panel +: 32] <= $urandom;
    end
  end

  // AXI4-Lite master
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge cfg_clk);
    #0.1;
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hf;
    s_axi_wvalid  = 1'b1;
    fork
      begin
        do @(posedge cfg_clk); while (s_axi_awready !== 1'b1);
        #0.1;
        s_axi_awvalid = 1'b0;
      end
      begin
        do @(posedge cfg_clk); while (s_axi_wready !== 1'b1);
        #0.1;
        s_axi_wvalid = 1'b0;
      end
    join
    while (s_axi_bvalid !== 1'b1) @(posedge cfg_clk);
    if (s_axi_bresp !== 2'b00) begin
      $error("latency: write to 0x%03h answered with response %b", address, s_axi_bresp);
    end
    @(posedge cfg_clk);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge cfg_clk);
    #0.1;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    do @(posedge cfg_clk); while (s_axi_arready !== 1'b1);
    #0.1;
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1) @(posedge cfg_clk);
    data = s_axi_rdata;
    if (s_axi_rresp !== 2'b00) begin
      $error("latency: read of 0x%03h answered with response %b", address, s_axi_rresp);
    end
    @(posedge cfg_clk);
  endtask

  // Per-panel times of the transmitter enable, the window and the first write
  int      failures;
  int      turnaround [8];
  realtime tx_rise [8];
  realtime window_rise [8];
  realtime first_write [8];
  bit      write_pending [8];

  for (genvar panel = 0; panel < 8; panel++) begin : g_panel
    always @(posedge fe_tx_en[panel]) begin
      tx_rise[panel] = $realtime;
    end

    always @(posedge fe_rx_win[panel]) begin
      window_rise[panel]   = $realtime;
      write_pending[panel] = 1'b1;
    end

    always @(posedge `CAPTURE_MACRO(panel).wclk) begin
      if (write_pending[panel] && `CAPTURE_MACRO(panel).wen_in === 1'b1) begin
        first_write[panel]   = $realtime;
        write_pending[panel] = 1'b0;
      end
    end
  end

  // Judge each turn some cycles after its strobe
  int  turns_seen;
  real worst_round;

  task automatic judge_turn(input realtime strobe, input real period);
    logic [7:0] windows;
    logic [7:0] transmitters;
    int         transmitter;
    real        latency;
    real        worst;
    real        lead;

    #0.001;
    windows = fe_rx_win;
    transmitters = fe_tx_en;
    #(12 * period);
    transmitter = -1;
    for (int panel = 0; panel < 8; panel++) begin
      if (transmitters[panel] === 1'b1) begin
        transmitter = panel;
      end
    end
    if (transmitter != turns_seen || $countones(transmitters) != 1) begin
      failures++;
      $error("latency: turn %0d strobe at %0.3f ns with fe_tx_en %b", turns_seen, strobe, transmitters);
      turns_seen++;
      return;
    end
    if (windows !== ~transmitters) begin
      failures++;
      $error("latency: turn %0d opened windows %b", turns_seen, windows);
    end

    // Strobe to first write of every receiving panel
    worst = 0.0;
    for (int panel = 0; panel < 8; panel++) begin
      if (panel != transmitter) begin
        if (write_pending[panel] || window_rise[panel] != strobe) begin
          failures++;
          $error("latency: turn %0d panel %0d has no write within 12 sample cycles of the strobe", turns_seen, panel);
        end else begin
          latency = (first_write[panel] - strobe) / period;
          if (latency > worst) begin
            worst = latency;
          end
        end
      end
    end
    lead = (strobe - tx_rise[transmitter]) / period;
    $display("latency: turn %0d strobe at %0.3f ns, %0.2f sample cycles after fe_tx_en[%0d] (turnaround %0d), first writes within %0.2f sample cycles",
             turns_seen, strobe, lead, transmitter, turnaround[transmitter], worst);
    if (worst > LATENCY_MAX + 0.01) begin
      failures++;
      $error("latency: turn %0d first write %0.2f sample cycles after the strobe, limit %0.0f", turns_seen, worst,
             LATENCY_MAX);
    end
    if (lead < turnaround[transmitter] - 0.01 || lead > turnaround[transmitter] + 0.01) begin
      failures++;
      $error("latency: turn %0d strobe %0.2f sample cycles after fe_tx_en, turnaround is %0d", turns_seen, lead,
             turnaround[transmitter]);
    end
    if (worst > worst_round) begin
      worst_round = worst;
    end
    turns_seen++;
  endtask

  // Run one round and check its eight turns
  task automatic run_round(output real worst);
    logic [31:0] irq_status;
    logic [31:0] status;
    real         period;
    realtime     started;
    int          polls;

    period = mode_b ? PERIOD_SMP_B : PERIOD_SMP_A;
    turns_seen = 0;
    worst_round = 0.0;
    axi_write(ADDR_CTRL, {30'd0, mode_b, 1'b1});
    started = $realtime;
    $display("latency: mode %s round started at %0.3f ns", mode_b ? "B" : "A", started);

    fork
      begin
        forever begin
          @(fe_rx_win);
          if (fe_rx_win !== 8'h00) begin
            judge_turn($realtime, period);
            wait (fe_rx_win === 8'h00);
          end
        end
      end
      begin
        wait (cfg_irq === 1'b1);
      end
    join_any
    disable fork;

    axi_read(ADDR_IRQ_STATUS, irq_status);
    axi_write(ADDR_IRQ_STATUS, irq_status);
    $display("latency: mode %s round ended at %0.3f ns after %0d turns, IRQ_STATUS 0x%02h", mode_b ? "B" : "A",
             $realtime, turns_seen, irq_status[4:0]);
    if (irq_status[4:0] !== 5'b00001) begin
      failures++;
      $error("latency: mode %s round did not end with DONE alone", mode_b ? "B" : "A");
    end
    if (turns_seen != 8) begin
      failures++;
      $error("latency: mode %s round had %0d turns", mode_b ? "B" : "A", turns_seen);
    end

    // Let the coefficient frame drain
    polls = 0;
    do begin
      axi_read(ADDR_STATUS, status);
      polls++;
    end while (status[2] !== 1'b0 && polls < 1000);
    worst = worst_round;
  endtask

  initial begin
    logic [31:0] status;
    real         worst_a;
    real         worst_b;
    int          polls;

    bad = $test$plusargs("bad");
    if (bad) begin
      $display("latency: +bad given, the front end answers three cycles late");
    end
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
    rst_n         = 1'bx;
    rst_smp_n     = 1'b1;
    mode_b        = 1'b0;

    // Reset
    #0.001;
    rst_n = 1'b0;
    #(RESET_MIN);
    rst_n = 1'b1;
    $display("latency: rst_n released at %0.3f ns", $realtime);

    // Turnarounds from 4 to 32 sample cycles, all within the guard
    axi_write(ADDR_IRQ_ENABLE, 32'h0000_001f);
    axi_write(ADDR_GUARD, GUARD);
    for (int panel = 0; panel < 8; panel++) begin
      turnaround[panel] = 4 + 4 * panel;
      axi_write(ADDR_TURNAROUND + 4 * panel, turnaround[panel]);
    end

    // Mode A
    run_round(worst_a);
    $display("FIGURE latency_mode_a_cycles %0.2f", worst_a);

    // Mode B
    mode_b = 1'b1;
    axi_write(ADDR_CTRL, 32'h0000_0002);
    polls = 0;
    do begin
      axi_read(ADDR_STATUS, status);
      polls++;
    end while (status[3] !== 1'b1 && polls < 100);
    if (status[3] !== 1'b1) begin
      $fatal(1, "latency: FAIL, STATUS.RATE_ACTIVE not set after the switch to mode B");
    end
    run_round(worst_b);
    $display("FIGURE latency_mode_b_cycles %0.2f", worst_b);

    // Summarize
    $display("FIGURE strobe_to_first_write_cycles %0.2f", (worst_a > worst_b) ? worst_a : worst_b);
    if (failures != 0) begin
      $fatal(1, "latency: FAIL, %0d faults", failures);
    end
    $display("latency: PASS");
    $finish;
  end

  // Stop a hung run
  initial begin
    #400000;
    $fatal(1, "latency: FAIL, time limit reached with %0d turns in the last round", turns_seen);
  end

endmodule
