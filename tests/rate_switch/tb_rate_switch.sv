// Rate switch check
`timescale 1ns/1fs

module tb_rate_switch;

  localparam real PERIOD_PLL_A = 0.904224;
  localparam real PERIOD_PLL_B = 1.356336;
  localparam real PERIOD_SMP_A = 2.034505;
  localparam real PERIOD_SMP_B = 4.069010;
  localparam real PERIOD_SCAN  = 10.0;
  localparam real RESET_MIN    = 16 * PERIOD_SMP_A;

  // Limits: six cycles of the slower source, pulses of at least half the faster period
  localparam real SWITCH_CYCLES_MAX = 6.0;
  localparam real TOLERANCE         = 0.001;

  localparam logic [11:0] ADDR_CTRL   = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam int          SWITCHES    = 6;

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

  // Root clock nets and the registered select
  wire root_core   = dut.u_clocks.clk_core;
  wire root_smp    = dut.u_clocks.clk_smp;
  wire rate_select = dut.u_clocks.rate_b;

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

  realtime rise_pll_a = -1.0;
  realtime rise_pll_b = -1.0;
  realtime rise_smp_a = -1.0;
  realtime rise_smp_b = -1.0;

  always @(posedge clk_pll_a) rise_pll_a = $realtime;
  always @(posedge clk_pll_b) rise_pll_b = $realtime;
  always @(posedge clk_smp_a) rise_smp_a = $realtime;
  always @(posedge clk_smp_b) rise_smp_b = $realtime;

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
      $error("rate_switch: write to 0x%03h answered with response %b", address, s_axi_bresp);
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
      $error("rate_switch: read of 0x%03h answered with response %b", address, s_axi_rresp);
    end
    @(posedge cfg_clk);
  endtask

  // Switch bookkeeping, per root
  int      failures;
  bit      checking;
  bit      bad;
  bit      to_b;
  realtime select_time;
  bit      core_waiting;
  bit      smp_waiting;
  realtime core_arrival;
  realtime smp_arrival;
  real     worst_a_to_b;
  real     worst_b_to_a;
  realtime core_min_pulse = 1.0e9;
  realtime smp_min_pulse  = 1.0e9;

  always @(rate_select) begin
    if (checking && !$isunknown(rate_select)) begin
      select_time  = $realtime;
      to_b         = rate_select;
      core_waiting = 1'b1;
      smp_waiting  = 1'b1;
    end
  end

  // Classify each root edge by the source that made it
  // The source edge times are read a picosecond later, once every process of that time step has run.
  always @(posedge root_core) begin
    realtime edge_time;
    bit      from_a;
    bit      from_b;
    edge_time = $realtime;
    #0.001;
    if (checking) begin
      from_a = (rise_pll_a == edge_time);
      from_b = (rise_pll_b == edge_time);
      if (!from_a && !from_b) begin
        failures++;
        $error("rate_switch: core root edge at %0.3f ns from neither source", edge_time);
      end else if (core_waiting && (to_b ? (from_b && !from_a) : (from_a && !from_b))) begin
        core_waiting = 1'b0;
        core_arrival = edge_time;
      end else if (!core_waiting && (to_b ? (from_a && !from_b) : (from_b && !from_a))) begin
        failures++;
        $error("rate_switch: core root edge at %0.3f ns from the old source after the switch", edge_time);
      end
    end
  end

  always @(posedge root_smp) begin
    realtime edge_time;
    bit      from_a;
    bit      from_b;
    edge_time = $realtime;
    #0.001;
    if (checking) begin
      from_a = (rise_smp_a == edge_time);
      from_b = (rise_smp_b == edge_time);
      if (!from_a && !from_b) begin
        failures++;
        $error("rate_switch: sample root edge at %0.3f ns from neither source", edge_time);
      end else if (smp_waiting && (to_b ? (from_b && !from_a) : (from_a && !from_b))) begin
        smp_waiting = 1'b0;
        smp_arrival = edge_time;
      end else if (!smp_waiting && (to_b ? (from_a && !from_b) : (from_b && !from_a))) begin
        failures++;
        $error("rate_switch: sample root edge at %0.3f ns from the old source after the switch", edge_time);
      end
    end
  end

  // Measure every high and low pulse at both roots
  realtime core_last_change;
  realtime smp_last_change;
  logic    core_last_value;
  logic    smp_last_value;

  always @(root_core) begin
    realtime width;
    width = $realtime - core_last_change;
    if (checking && !$isunknown(root_core) && !$isunknown(core_last_value)) begin
      if (width < core_min_pulse) begin
        core_min_pulse = width;
      end
      if (width < PERIOD_PLL_A / 2 - TOLERANCE) begin
        failures++;
        $error("rate_switch: core root %s pulse of %0.3f ns ending at %0.3f ns", core_last_value ? "high" : "low",
               width, $realtime);
      end
    end
    core_last_change = $realtime;
    core_last_value  = root_core;
  end

  always @(root_smp) begin
    realtime width;
    width = $realtime - smp_last_change;
    if (checking && !$isunknown(root_smp) && !$isunknown(smp_last_value)) begin
      if (width < smp_min_pulse) begin
        smp_min_pulse = width;
      end
      if (width < PERIOD_SMP_A / 2 - TOLERANCE) begin
        failures++;
        $error("rate_switch: sample root %s pulse of %0.3f ns ending at %0.3f ns", smp_last_value ? "high" : "low",
               width, $realtime);
      end
    end
    smp_last_change = $realtime;
    smp_last_value  = root_smp;
  end

  // Plain mux for +bad: the root jumps to the new source just after a rising edge of the old one
  logic bad_on_b = 1'b0;
  wire  bad_root = bad_on_b ? clk_pll_b : clk_pll_a;

  always @(posedge rate_select) begin
    if (bad && checking) begin
      force dut.u_clocks.clk_core = bad_root;
      do begin
        @(posedge clk_pll_a);
        #0.1;
      end while (clk_pll_b !== 1'b0);
      bad_on_b = 1'b1;
      $display("rate_switch: +bad given, core root moved to clk_pll_b at %0.3f ns without synchronization", $realtime);
    end
  end

  // Write the select, then wait for both roots and the status
  task automatic switch_to(input bit mode_b, output real cycles);
    logic [31:0] status;
    real         core_cycles;
    real         smp_cycles;
    int          polls;

    axi_write(ADDR_CTRL, {30'd0, mode_b, 1'b0});
    if (rate_select !== mode_b) begin
      failures++;
      $error("rate_switch: select is %b after the write", rate_select);
    end
    #(10 * PERIOD_SMP_B);
    if (core_waiting || smp_waiting) begin
      failures++;
      $error("rate_switch: no edge of the new source %s%s within 10 slow sample cycles",
             core_waiting ? "at the core root " : "", smp_waiting ? "at the sample root" : "");
      cycles = 1.0e9;
      return;
    end
    core_cycles = (core_arrival - select_time) / PERIOD_PLL_B;
    smp_cycles  = (smp_arrival - select_time) / PERIOD_SMP_B;
    cycles = (core_cycles > smp_cycles) ? core_cycles : smp_cycles;
    $display("rate_switch: %s select at %0.3f ns, core root %0.3f ns later (%0.2f cycles of clk_pll_b), sample root %0.3f ns later (%0.2f cycles of clk_smp_b)",
             mode_b ? "A to B" : "B to A", select_time, core_arrival - select_time, core_cycles,
             smp_arrival - select_time, smp_cycles);
    if (cycles > SWITCH_CYCLES_MAX) begin
      failures++;
      $error("rate_switch: switch took %0.2f cycles of the slower source", cycles);
    end

    // Wait for the status to follow
    polls = 0;
    do begin
      axi_read(ADDR_STATUS, status);
      polls++;
    end while (status[3] !== mode_b && polls < 20);
    if (status[3] !== mode_b) begin
      failures++;
      $error("rate_switch: STATUS.RATE_ACTIVE is %b after the switch", status[3]);
    end
  endtask

  initial begin
    logic [31:0] status;
    real         cycles;
    int          polls;
    int          seed;

    bad = $test$plusargs("bad");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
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
    worst_a_to_b  = 0.0;
    worst_b_to_a  = 0.0;

    // Reset, then wait for the twiddle table so that the block is idle
    #0.001;
    rst_n = 1'b0;
    #(RESET_MIN);
    rst_n = 1'b1;
    $display("rate_switch: rst_n released at %0.3f ns", $realtime);
    polls = 0;
    do begin
      axi_read(ADDR_STATUS, status);
      polls++;
    end while (status[1] !== 1'b1 && polls < 200);
    if (status[1] !== 1'b1) begin
      $fatal(1, "rate_switch: FAIL, STATUS.TABLE_READY not set after reset (status 0x%08h)", status);
    end
    $display("rate_switch: block idle at %0.3f ns, status 0x%08h", $realtime, status);
    checking = 1'b1;

    // Switch both ways, after idle gaps that move the source phases
    for (int index = 0; index < SWITCHES; index++) begin
      #($urandom_range(0, 4000) / 1000.0 * PERIOD_SMP_B);
      switch_to(1'b1, cycles);
      if (cycles > worst_a_to_b) begin
        worst_a_to_b = cycles;
      end
      if (bad) begin
        break;
      end
      #($urandom_range(0, 4000) / 1000.0 * PERIOD_SMP_B);
      switch_to(1'b0, cycles);
      if (cycles > worst_b_to_a) begin
        worst_b_to_a = cycles;
      end
    end
    #(4 * PERIOD_SMP_B);

    // Summarize
    $display("rate_switch: shortest core root pulse %0.3f ns (limit %0.3f), shortest sample root pulse %0.3f ns (limit %0.3f)",
             core_min_pulse, PERIOD_PLL_A / 2, smp_min_pulse, PERIOD_SMP_A / 2);
    $display("FIGURE rate_switch_a_to_b_cycles %0.2f", worst_a_to_b);
    if (!bad) begin
      $display("FIGURE rate_switch_b_to_a_cycles %0.2f", worst_b_to_a);
    end
    $display("FIGURE rate_switch_core_min_pulse_ps %0.1f", core_min_pulse * 1000.0);
    $display("FIGURE rate_switch_smp_min_pulse_ps %0.1f", smp_min_pulse * 1000.0);
    if (failures != 0) begin
      $fatal(1, "rate_switch: FAIL, %0d faults", failures);
    end
    $display("rate_switch: PASS");
    $finish;
  end

  // Stop a hung run
  initial begin
    #200000;
    $fatal(1, "rate_switch: FAIL, time limit reached");
  end

endmodule
