// Held data and synchronizer inputs
`timescale 1ns/1fs

module tb_held_data;

  localparam real PERIOD_PLL_A = 0.904224;
  localparam real PERIOD_PLL_B = 1.356336;
  localparam real PERIOD_SMP_A = 2.034505;
  localparam real PERIOD_SMP_B = 4.069010;
  localparam real PERIOD_SCAN  = 10.0;
  localparam real RESET_MIN    = 16 * PERIOD_SMP_A;

  // The sample reset in mid-round lasts this many sample cycles, more than the minimum of 16
  localparam int  SAMPLE_RESET_CYCLES = 40;
  localparam int  TIMEOUT_SHORT       = 300;
  localparam int  TIMEOUT_NORMAL      = 1024;
  localparam int  SCAN_CYCLES         = 32;

  localparam logic [11:0] ADDR_CTRL       = 12'h000;
  localparam logic [11:0] ADDR_STATUS     = 12'h004;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h00c;
  localparam logic [11:0] ADDR_GUARD      = 12'h010;
  localparam logic [11:0] ADDR_TIMEOUT    = 12'h014;
  localparam logic [11:0] ADDR_TURNAROUND = 12'h020;

  localparam logic [4:0] IRQ_DONE          = 5'b00001;
  localparam logic [4:0] IRQ_ABORT_TIMEOUT = 5'b00010;
  localparam logic [4:0] IRQ_ABORT_SMP     = 5'b01000;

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
  // Panels in silent send nothing, which lets a capture time out.
  bit         mode_b;
  logic [7:0] silent = 8'h00;
  wire        fe_clk = mode_b ? clk_smp_b : clk_smp_a;

  always @(posedge fe_clk) begin
    fe_valid <= fe_rx_win & ~silent;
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
      $error("held_data: write to 0x%03h answered with response %b", address, s_axi_bresp);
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
      $error("held_data: read of 0x%03h answered with response %b", address, s_axi_rresp);
    end
    @(posedge cfg_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------

  bit checking;
  int failures;

  // Settings as the scheduler sees them, taken on the synchronized start in IDLE
  wire settings_take = dut.u_sched.rst_n === 1'b1 && dut.u_sched.state == 3'd0 && dut.u_sched.start_event === 1'b1;

  held_data_monitor #(
    .NAME  ("settings into the scheduler"),
    .WIDTH (88)
  ) u_settings (
    .clk    (dut.u_sched.clk),
    .d      ({dut.u_sched.guard, dut.u_sched.timeout, dut.u_sched.turnaround}),
    .active (checking),
    .take   (settings_take)
  );

  // Abort cause and late panels as the correlator sees them, taken on the synchronized abort toggle
  wire abort_take = dut.u_corr.rst_n === 1'b1 && dut.u_corr.abort_event === 1'b1;

  held_data_monitor #(
    .NAME  ("abort details into the correlator"),
    .WIDTH (10)
  ) u_abort_details (
    .clk    (dut.u_corr.clk),
    .d      ({dut.u_corr.sched_abort_cause, dut.u_corr.sched_late_panels}),
    .active (checking),
    .take   (abort_take)
  );

  // Root mux requests, each into its own source
  sync_input_monitor #(
    .NAME ("u_clocks.u_core_mux.sync_a")
  ) u_core_mux_a (
    .clk          (dut.u_clocks.u_core_mux.clk_a),
    .d            (!dut.u_clocks.u_core_mux.select && !dut.u_clocks.u_core_mux.enabled_b),
    .active       (checking),
    .reset_window (1'b0),
    .load         (1'b0)
  );

  sync_input_monitor #(
    .NAME ("u_clocks.u_core_mux.sync_b")
  ) u_core_mux_b (
    .clk          (dut.u_clocks.u_core_mux.clk_b),
    .d            (dut.u_clocks.u_core_mux.select && !dut.u_clocks.u_core_mux.enabled_a),
    .active       (checking),
    .reset_window (1'b0),
    .load         (1'b0)
  );

  sync_input_monitor #(
    .NAME ("u_clocks.u_smp_mux.sync_a")
  ) u_smp_mux_a (
    .clk          (dut.u_clocks.u_smp_mux.clk_a),
    .d            (!dut.u_clocks.u_smp_mux.select && !dut.u_clocks.u_smp_mux.enabled_b),
    .active       (checking),
    .reset_window (1'b0),
    .load         (1'b0)
  );

  sync_input_monitor #(
    .NAME ("u_clocks.u_smp_mux.sync_b")
  ) u_smp_mux_b (
    .clk          (dut.u_clocks.u_smp_mux.clk_b),
    .d            (dut.u_clocks.u_smp_mux.select && !dut.u_clocks.u_smp_mux.enabled_a),
    .active       (checking),
    .reset_window (1'b0),
    .load         (1'b0)
  );

  // Mux enables into the core root
  sync_input_monitor #(
    .NAME  ("u_clocks.u_mux_state_sync"),
    .WIDTH (4)
  ) u_mux_state (
    .clk          (dut.u_clocks.u_mux_state_sync.clk),
    .d            (dut.u_clocks.u_mux_state_sync.d),
    .active       (checking),
    .reset_window (1'b0),
    .load         (1'b0)
  );

  // Start, prepare and release toggles into the sample root
  sync_input_monitor #(
    .NAME  ("u_sched.u_event_sync"),
    .WIDTH (3)
  ) u_events (
    .clk          (dut.u_sched.u_event_sync.clk),
    .d            (dut.u_sched.u_event_sync.d),
    .active       (checking),
    .reset_window (1'b0),
    .load         (1'b0)
  );

  // Abort toggle and sample reset into the core root
  sync_input_monitor #(
    .NAME ("u_corr.u_abort_sync")
  ) u_abort (
    .clk          (dut.u_corr.u_abort_sync.clk),
    .d            (dut.u_corr.u_abort_sync.d),
    .active       (checking),
    .reset_window (1'b0),
    .load         (1'b0)
  );

  sync_input_monitor #(
    .NAME ("u_corr.u_smp_reset_sync")
  ) u_smp_reset (
    .clk          (dut.u_corr.u_smp_reset_sync.clk),
    .d            (dut.u_corr.u_smp_reset_sync.d),
    .active       (checking),
    .reset_window (1'b0),
    .load         (1'b0)
  );

  // Gray write counts into the gated correlator clock
  // The sample reset clears a count in one step, which is allowed only while the correlator cannot use it: the
  // sequencer must have stopped within four core cycles, and a later base load must see a settled count.
  wire base_load = dut.u_corr.rst_n === 1'b1 && dut.u_corr.go === 1'b1;

  for (genvar buffer = 0; buffer < 8; buffer++) begin : g_count
    sync_input_monitor #(
      .NAME  ("u_corr.g_count[%0d].u_count_sync"),
      .INDEX (buffer),
      .WIDTH (8),
      .GRAY  (1'b1)
    ) u_monitor (
      .clk          (dut.u_corr.g_count[buffer].u_count_sync.clk),
      .d            (dut.u_corr.g_count[buffer].u_count_sync.d),
      .active       (checking),
      .reset_window (dut.u_capture[buffer].u_capture.rst_smp_n === 1'b0),
      .load         (base_load)
    );

    always @(u_monitor.reset_step) begin
      repeat (4) @(posedge dut.u_corr.clk);
      if (dut.u_corr.running !== 1'b0) begin
        failures++;
        $error("held_data: count %0d cleared by the sample reset while the correlator still runs at %0.3f ns",
               buffer, $realtime);
      end
    end
  end

  // Clock edges in scan shift: four roots, then the clocks of the five root gates and the seven leaf gates
  localparam int ROOT_CLOCKS = 4;
  localparam int GATES = 12;
  localparam int SCAN_CLOCKS = ROOT_CLOCKS + GATES;

  wire [SCAN_CLOCKS-1:0] scan_clocks = {dut.u_corr.clk_state, dut.u_sched.clk_round, dut.u_cfg.clk_settings, dut.u_cfg.clk_ctrl,
                                        dut.u_cfg.clk_read, dut.u_cfg.clk_w, dut.u_cfg.clk_aw, dut.clk_stream,
                                        dut.clk_capture, dut.clk_coefmem, dut.clk_solver, dut.clk_corr, cfg_clk,
                                        dut.clk_cfg, dut.clk_smp, dut.clk_core};
  wire [GATES-1:0] gate_test_enables = {dut.u_corr.u_state_gate.u_icg.SE, dut.u_sched.u_round_gate.u_icg.SE, dut.u_cfg.u_settings_gate.u_icg.SE,
                                        dut.u_cfg.u_ctrl_gate.u_icg.SE, dut.u_cfg.u_read_gate.u_icg.SE,
                                        dut.u_cfg.u_w_gate.u_icg.SE, dut.u_cfg.u_aw_gate.u_icg.SE,
                                        dut.u_clocks.u_stream_gate.u_icg.SE, dut.u_clocks.u_capture_gate.u_icg.SE,
                                        dut.u_clocks.u_coefmem_gate.u_icg.SE, dut.u_clocks.u_solver_gate.u_icg.SE,
                                        dut.u_clocks.u_corr_gate.u_icg.SE};
  string     scan_clock_names [SCAN_CLOCKS] = '{"clk_core", "clk_smp", "clk_cfg", "cfg_clk", "clk_corr",
                                                "clk_solver", "clk_coefmem", "clk_capture", "clk_stream",
                                                "u_cfg.clk_aw", "u_cfg.clk_w", "u_cfg.clk_read", "u_cfg.clk_ctrl",
                                                "u_cfg.clk_settings", "u_sched.clk_round", "u_corr.clk_state"};
  string     gate_names [GATES] = '{"u_clocks.u_corr_gate", "u_clocks.u_solver_gate", "u_clocks.u_coefmem_gate",
                                    "u_clocks.u_capture_gate", "u_clocks.u_stream_gate", "u_cfg.u_aw_gate",
                                    "u_cfg.u_w_gate", "u_cfg.u_read_gate", "u_cfg.u_ctrl_gate",
                                    "u_cfg.u_settings_gate", "u_sched.u_round_gate", "u_corr.u_state_gate"};
  bit        counting;
  int        scan_edges [SCAN_CLOCKS];

  for (genvar clock = 0; clock < SCAN_CLOCKS; clock++) begin : g_scan_clock
    always @(posedge scan_clocks[clock]) begin
      if (counting) begin
        scan_edges[clock]++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Workload
  // ---------------------------------------------------------------------------

  string bad_kind;
  int    rounds_started;
  int    timeouts;

  function automatic string mode_name();
    return mode_b ? "B" : "A";
  endfunction

  function automatic real sample_period();
    return mode_b ? PERIOD_SMP_B : PERIOD_SMP_A;
  endfunction

  // Wait for the interrupt, then check and clear the status
  task automatic finish_round(input string label, input logic [4:0] expected);
    logic [31:0] irq_status;
    logic [31:0] status;
    int          polls;

    fork
      wait (cfg_irq === 1'b1);
      #(120000);
    join_any
    disable fork;
    if (cfg_irq !== 1'b1) begin
      failures++;
      $error("held_data: %s has no interrupt after 120 us", label);
      return;
    end
    axi_read(ADDR_IRQ_STATUS, irq_status);
    axi_write(ADDR_IRQ_STATUS, irq_status);
    $display("held_data: mode %s %s ended at %0.3f ns, IRQ_STATUS 0x%02h", mode_name(), label, $realtime,
             irq_status[4:0]);
    if (irq_status[4:0] !== expected) begin
      failures++;
      $error("held_data: %s ended with IRQ_STATUS 0x%02h, expected 0x%02h", label, irq_status[4:0], expected);
    end

    // Let the coefficient frame drain
    polls = 0;
    do begin
      axi_read(ADDR_STATUS, status);
      polls++;
    end while (status[2] !== 1'b0 && polls < 1000);
  endtask

  // Vary the guard from round to round so that the settings change at each start
  // The writes right after the start land while the scheduler takes the settings, and must not reach it.
  task automatic start_round(input string label, input int guard);
    axi_write(ADDR_GUARD, guard);
    axi_write(ADDR_TURNAROUND, 4);
    axi_write(ADDR_CTRL, {30'd0, mode_b, 1'b1});
    rounds_started++;
    $display("held_data: mode %s %s started at %0.3f ns with guard %0d", mode_name(), label, $realtime, guard);
    axi_write(ADDR_GUARD, 60);
    axi_write(ADDR_TURNAROUND, 12);
  endtask

  task automatic full_round(input int guard);
    start_round("round", guard);
    finish_round("round", IRQ_DONE);
  endtask

  // Panels fall silent in turn 2, and the capture times out
  task automatic timeout_round(input logic [7:0] late);
    logic [31:0] status;

    axi_write(ADDR_TIMEOUT, TIMEOUT_SHORT);
    start_round("timeout round", 36);
    wait (fe_tx_en[2] === 1'b1);
    silent = late;
    finish_round("timeout round", IRQ_ABORT_TIMEOUT);
    silent = 8'h00;
    timeouts++;
    axi_read(ADDR_STATUS, status);
    if (status[15:8] !== late) begin
      failures++;
      $error("held_data: LATE_PANELS 0x%02h after the timeout, expected 0x%02h", status[15:8], late);
    end
    axi_write(ADDR_TIMEOUT, TIMEOUT_NORMAL);
  endtask

  // The sample domain is reset while turn 3 captures, and a start is written during the reset
  task automatic sample_reset_round();
    logic [31:0] irq_status;
    logic [31:0] status;
    realtime     reset_end;

    start_round("sample reset round", 40);
    wait (fe_tx_en[3] === 1'b1);
    #(48 * sample_period());
    rst_smp_n = 1'b0;
    reset_end = $realtime + SAMPLE_RESET_CYCLES * sample_period();
    $display("held_data: mode %s rst_smp_n low at %0.3f ns in turn 3", mode_name(), $realtime);
    wait (cfg_irq === 1'b1);
    axi_read(ADDR_IRQ_STATUS, irq_status);
    axi_write(ADDR_IRQ_STATUS, irq_status);
    if (irq_status[4:0] !== IRQ_ABORT_SMP) begin
      failures++;
      $error("held_data: sample reset round ended with IRQ_STATUS 0x%02h, expected 0x%02h", irq_status[4:0],
             IRQ_ABORT_SMP);
    end
    start_round("round held in the sample reset", 44);
    axi_read(ADDR_STATUS, status);
    if (rst_smp_n !== 1'b0 || status[5] !== 1'b1) begin
      failures++;
      $error("held_data: STATUS 0x%08h after START in the sample reset, expected START_PENDING", status);
    end
    if ($realtime < reset_end) begin
      #(reset_end - $realtime);
    end
    rst_smp_n = 1'b1;
    $display("held_data: mode %s rst_smp_n high at %0.3f ns", mode_name(), $realtime);
    finish_round("round held in the sample reset", IRQ_DONE);
  endtask

  task automatic switch_rate(input bit to_b);
    logic [31:0] status;
    int          polls;

    mode_b = to_b;
    axi_write(ADDR_CTRL, {30'd0, to_b, 1'b0});
    polls = 0;
    do begin
      axi_read(ADDR_STATUS, status);
      polls++;
    end while (status[3] !== to_b && polls < 100);
    if (status[3] !== to_b) begin
      failures++;
      $error("held_data: STATUS.RATE_ACTIVE is %b after the switch", status[3]);
    end
    $display("held_data: switched to mode %s at %0.3f ns", mode_name(), $realtime);
  endtask

  // Each mode times out on other panels, so that the abort details change between the two takes
  task automatic mode_workload();
    full_round(32);
    timeout_round(mode_b ? 8'h42 : 8'h20);
    sample_reset_round();
  endtask

  // ---------------------------------------------------------------------------
  // Scan shift
  // ---------------------------------------------------------------------------

  // Every root runs on clk_scan, and scan_en must open every gate with its functional enable low
  task automatic scan_shift_clocks();
    int gated_while_captured;
    int gated_edges;

    checking = 1'b0;
    force dut.u_clocks.u_corr_gate.enable = 1'b0;
    force dut.u_clocks.u_solver_gate.enable = 1'b0;
    force dut.u_clocks.u_coefmem_gate.enable = 1'b0;
    force dut.u_clocks.u_capture_gate.enable = 1'b0;
    force dut.u_clocks.u_stream_gate.enable = 1'b0;
    force dut.u_cfg.u_aw_gate.enable = 1'b0;
    force dut.u_cfg.u_w_gate.enable = 1'b0;
    force dut.u_cfg.u_read_gate.enable = 1'b0;
    force dut.u_cfg.u_ctrl_gate.enable = 1'b0;
    force dut.u_cfg.u_settings_gate.enable = 1'b0;
    force dut.u_sched.u_round_gate.enable = 1'b0;
    force dut.u_corr.u_state_gate.enable = 1'b0;
    @(negedge clk_scan);
    test_mode = 1'b1;
    repeat (4) @(negedge clk_scan);
    $display("held_data: test_mode 1 at %0.3f ns, enables of the five root gates and seven leaf gates held low",
             $realtime);

    // Gates shut with scan_en low
    for (int clock = 0; clock < SCAN_CLOCKS; clock++) begin
      scan_edges[clock] = 0;
    end
    counting = 1'b1;
    repeat (SCAN_CYCLES) @(negedge clk_scan);
    counting = 1'b0;
    gated_while_captured = 0;
    for (int clock = ROOT_CLOCKS; clock < SCAN_CLOCKS; clock++) begin
      gated_while_captured += scan_edges[clock];
    end
    for (int clock = 0; clock < ROOT_CLOCKS; clock++) begin
      if (scan_edges[clock] != SCAN_CYCLES) begin
        failures++;
        $error("held_data: %s rose %0d times in %0d scan cycles with test_mode 1", scan_clock_names[clock],
               scan_edges[clock], SCAN_CYCLES);
      end
    end
    if (gated_while_captured != 0) begin
      failures++;
      $error("held_data: gated clocks rose %0d times with their enables low and scan_en 0", gated_while_captured);
    end

    // Gates open on scan_en alone
    scan_en = 1'b1;
    repeat (2) @(negedge clk_scan);
    for (int clock = 0; clock < SCAN_CLOCKS; clock++) begin
      scan_edges[clock] = 0;
    end
    counting = 1'b1;
    for (int cycle = 0; cycle < SCAN_CYCLES; cycle++) begin
      @(posedge clk_scan);
      for (int gate = 0; gate < GATES; gate++) begin
        if (gate_test_enables[gate] !== 1'b1) begin
          failures++;
          $error("held_data: %s SE is %b with scan_en 1 at %0.3f ns", gate_names[gate], gate_test_enables[gate],
                 $realtime);
        end
      end
      @(negedge clk_scan);
    end
    counting = 1'b0;
    for (int clock = 0; clock < SCAN_CLOCKS; clock++) begin
      $display("held_data: scan shift %s rose %0d times in %0d cycles of clk_scan", scan_clock_names[clock],
               scan_edges[clock], SCAN_CYCLES);
      if (scan_edges[clock] != SCAN_CYCLES) begin
        failures++;
        $error("held_data: %s rose %0d times in %0d scan cycles with scan_en 1", scan_clock_names[clock],
               scan_edges[clock], SCAN_CYCLES);
      end
    end
    for (int gate = 0; gate < GATES; gate++) begin
      $display("held_data: scan gate %s has SE from scan_en", gate_names[gate]);
    end
    $display("held_data: the swap of D for SI in the scan flops is in the netlist and is checked by scan shift");

    scan_en = 1'b0;
    @(negedge clk_scan);
    test_mode = 1'b0;
    release dut.u_clocks.u_corr_gate.enable;
    release dut.u_clocks.u_solver_gate.enable;
    release dut.u_clocks.u_coefmem_gate.enable;
    release dut.u_clocks.u_capture_gate.enable;
    release dut.u_clocks.u_stream_gate.enable;
    release dut.u_cfg.u_aw_gate.enable;
    release dut.u_cfg.u_w_gate.enable;
    release dut.u_cfg.u_read_gate.enable;
    release dut.u_cfg.u_ctrl_gate.enable;
    release dut.u_cfg.u_settings_gate.enable;
    release dut.u_sched.u_round_gate.enable;
    release dut.u_corr.u_state_gate.enable;
    gated_edges = 0;
    for (int clock = ROOT_CLOCKS; clock < SCAN_CLOCKS; clock++) begin
      gated_edges += scan_edges[clock];
    end
    $display("FIGURE scan_gated_clock_edges %0d", gated_edges);
    $display("FIGURE scan_gated_edges_with_scan_en_low %0d", gated_while_captured);
  endtask

  // ---------------------------------------------------------------------------
  // Bad inputs
  // ---------------------------------------------------------------------------

  // Forced values stay static, since a force may not read an automatic variable
  logic [7:0] poked_guard;
  logic [7:0] poked_late;
  logic [7:0] poked_count;

  // Poke the guard half a sample cycle before the edge that takes it
  task automatic poke_settings();
    @(posedge dut.u_sched.start_event);
    #(sample_period() / 2);
    poked_guard = dut.u_sched.guard ^ 8'h01;
    force dut.u_sched.guard = poked_guard;
    $display("held_data: +bad, guard into the scheduler forced to %0d at %0.3f ns", poked_guard, $realtime);
    #(2 * sample_period());
    release dut.u_sched.guard;
  endtask

  // Poke the late panels half a core cycle before the edge that takes them
  task automatic poke_abort_details();
    @(posedge dut.u_corr.abort_event);
    #((mode_b ? PERIOD_PLL_B : PERIOD_PLL_A) / 2);
    poked_late = dut.u_corr.sched_late_panels ^ 8'hff;
    force dut.u_corr.sched_late_panels = poked_late;
    $display("held_data: +bad, late panels into the correlator forced to 0x%02h at %0.3f ns", poked_late,
             $realtime);
    #(2 * PERIOD_PLL_A);
    release dut.u_corr.sched_late_panels;
  endtask

  // Step a Gray count by two bits at once during turn 1
  task automatic poke_gray_count();
    wait (fe_tx_en[1] === 1'b1);
    #(40 * sample_period());
    poked_count = dut.u_corr.g_count[2].u_count_sync.d ^ 8'h05;
    force dut.u_corr.g_count[2].u_count_sync.d = poked_count;
    $display("held_data: +bad, count 2 forced two bits away to 0x%02h at %0.3f ns", poked_count, $realtime);
    #(4 * sample_period());
    release dut.u_corr.g_count[2].u_count_sync.d;
  endtask

  // ---------------------------------------------------------------------------
  // Summary
  // ---------------------------------------------------------------------------

  task automatic report_sync(input string name, input int edges, input int changes, input int faults,
                             input int minimum);
    $display("held_data: %s, %0d sampling edges, %0d input changes, %0d faults", name, edges, changes, faults);
    failures += faults;
    if (bad_kind == "" && changes < minimum) begin
      failures++;
      $error("held_data: %s input changed %0d times, the workload must change it at least %0d times", name,
             changes, minimum);
    end
  endtask

  task automatic summarize();
    int edges;
    int changes;
    int count_changes;
    int reset_steps;
    int base_loads;

    $display("held_data: settings, %0d loads, %0d changes, %0d faults, margins %0.2f before and %0.2f after",
             u_settings.takes, u_settings.changes, u_settings.faults, u_settings.min_before, u_settings.min_after);
    $display("held_data: abort details, %0d takes, %0d changes, %0d faults, margins %0.2f before and %0.2f after",
             u_abort_details.takes, u_abort_details.changes, u_abort_details.faults, u_abort_details.min_before,
             u_abort_details.min_after);
    failures += u_settings.faults + u_abort_details.faults;
    if (bad_kind == "" && u_settings.takes != rounds_started) begin
      failures++;
      $error("held_data: %0d settings loads for %0d rounds started", u_settings.takes, rounds_started);
    end
    if (bad_kind == "" && u_settings.changes != rounds_started) begin
      failures++;
      $error("held_data: the settings changed %0d times for %0d rounds started", u_settings.changes, rounds_started);
    end
    if (bad_kind == "" && u_abort_details.takes != timeouts) begin
      failures++;
      $error("held_data: %0d abort takes for %0d capture timeouts", u_abort_details.takes, timeouts);
    end

    report_sync("u_clocks.u_core_mux.sync_a", u_core_mux_a.edges, u_core_mux_a.changes, u_core_mux_a.faults, 2);
    report_sync("u_clocks.u_core_mux.sync_b", u_core_mux_b.edges, u_core_mux_b.changes, u_core_mux_b.faults, 2);
    report_sync("u_clocks.u_smp_mux.sync_a", u_smp_mux_a.edges, u_smp_mux_a.changes, u_smp_mux_a.faults, 2);
    report_sync("u_clocks.u_smp_mux.sync_b", u_smp_mux_b.edges, u_smp_mux_b.changes, u_smp_mux_b.faults, 2);
    report_sync("u_clocks.u_mux_state_sync", u_mux_state.edges, u_mux_state.changes, u_mux_state.faults, 8);
    report_sync("u_sched.u_event_sync", u_events.edges, u_events.changes, u_events.faults, 3);
    report_sync("u_corr.u_abort_sync", u_abort.edges, u_abort.changes, u_abort.faults, 2);
    report_sync("u_corr.u_smp_reset_sync", u_smp_reset.edges, u_smp_reset.changes, u_smp_reset.faults, 4);
    edges = u_core_mux_a.edges + u_core_mux_b.edges + u_smp_mux_a.edges + u_smp_mux_b.edges + u_mux_state.edges
          + u_events.edges + u_abort.edges + u_smp_reset.edges;
    changes = u_core_mux_a.changes + u_core_mux_b.changes + u_smp_mux_a.changes + u_smp_mux_b.changes
            + u_mux_state.changes + u_events.changes + u_abort.changes + u_smp_reset.changes;

    count_changes = 0;
    reset_steps = 0;
    base_loads = 0;
    report_sync("u_corr.g_count[0].u_count_sync", g_count[0].u_monitor.edges, g_count[0].u_monitor.changes,
                g_count[0].u_monitor.faults, 1);
    report_sync("u_corr.g_count[1].u_count_sync", g_count[1].u_monitor.edges, g_count[1].u_monitor.changes,
                g_count[1].u_monitor.faults, 1);
    report_sync("u_corr.g_count[2].u_count_sync", g_count[2].u_monitor.edges, g_count[2].u_monitor.changes,
                g_count[2].u_monitor.faults, 1);
    report_sync("u_corr.g_count[3].u_count_sync", g_count[3].u_monitor.edges, g_count[3].u_monitor.changes,
                g_count[3].u_monitor.faults, 1);
    report_sync("u_corr.g_count[4].u_count_sync", g_count[4].u_monitor.edges, g_count[4].u_monitor.changes,
                g_count[4].u_monitor.faults, 1);
    report_sync("u_corr.g_count[5].u_count_sync", g_count[5].u_monitor.edges, g_count[5].u_monitor.changes,
                g_count[5].u_monitor.faults, 1);
    report_sync("u_corr.g_count[6].u_count_sync", g_count[6].u_monitor.edges, g_count[6].u_monitor.changes,
                g_count[6].u_monitor.faults, 1);
    report_sync("u_corr.g_count[7].u_count_sync", g_count[7].u_monitor.edges, g_count[7].u_monitor.changes,
                g_count[7].u_monitor.faults, 1);
    edges += g_count[0].u_monitor.edges + g_count[1].u_monitor.edges + g_count[2].u_monitor.edges
           + g_count[3].u_monitor.edges + g_count[4].u_monitor.edges + g_count[5].u_monitor.edges
           + g_count[6].u_monitor.edges + g_count[7].u_monitor.edges;
    count_changes = g_count[0].u_monitor.changes + g_count[1].u_monitor.changes + g_count[2].u_monitor.changes
                  + g_count[3].u_monitor.changes + g_count[4].u_monitor.changes + g_count[5].u_monitor.changes
                  + g_count[6].u_monitor.changes + g_count[7].u_monitor.changes;
    reset_steps = g_count[0].u_monitor.reset_steps + g_count[1].u_monitor.reset_steps
                + g_count[2].u_monitor.reset_steps + g_count[3].u_monitor.reset_steps
                + g_count[4].u_monitor.reset_steps + g_count[5].u_monitor.reset_steps
                + g_count[6].u_monitor.reset_steps + g_count[7].u_monitor.reset_steps;
    base_loads = g_count[0].u_monitor.loads + g_count[1].u_monitor.loads + g_count[2].u_monitor.loads
               + g_count[3].u_monitor.loads + g_count[4].u_monitor.loads + g_count[5].u_monitor.loads
               + g_count[6].u_monitor.loads + g_count[7].u_monitor.loads;

    $display("FIGURE held_settings_loads %0d", u_settings.takes);
    if (u_settings.takes > 0) begin
      $display("FIGURE held_settings_margin_before_cycles %0.2f", u_settings.min_before);
    end
    // An after margin exists only where a change followed a take
    if (u_settings.min_after < 1.0e8) begin
      $display("FIGURE held_settings_margin_after_cycles %0.2f", u_settings.min_after);
    end
    $display("FIGURE held_abort_takes %0d", u_abort_details.takes);
    if (u_abort_details.takes > 0) begin
      $display("FIGURE held_abort_margin_before_cycles %0.2f", u_abort_details.min_before);
    end
    if (u_abort_details.min_after < 1.0e8) begin
      $display("FIGURE held_abort_margin_after_cycles %0.2f", u_abort_details.min_after);
    end
    $display("FIGURE sync_sampling_edges %0d", edges);
    $display("FIGURE sync_input_changes %0d", changes + count_changes);
    $display("FIGURE gray_count_changes %0d", count_changes);
    $display("FIGURE gray_reset_steps %0d", reset_steps);
    $display("FIGURE count_base_loads %0d", base_loads);
  endtask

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
    rst_n         = 1'bx;
    rst_smp_n     = 1'b1;
    mode_b        = 1'b0;

    // Plain +bad pokes the settings
    bad_kind = "";
    if ($test$plusargs("bad")) begin
      if (!$value$plusargs("bad=%s", bad_kind)) begin
        bad_kind = "settings";
      end
      $display("held_data: +bad given, poking %s", bad_kind);
    end

    // Reset
    #0.001;
    rst_n = 1'b0;
    #(RESET_MIN);
    rst_n = 1'b1;
    $display("held_data: rst_n released at %0.3f ns", $realtime);
    #(8 * PERIOD_SMP_A);
    checking = 1'b1;

    // Turnarounds from 4 to 32 sample cycles, all within the guard
    axi_write(ADDR_IRQ_ENABLE, 32'h0000_001f);
    for (int panel = 0; panel < 8; panel++) begin
      axi_write(ADDR_TURNAROUND + 4 * panel, 4 + 4 * panel);
    end

    case (bad_kind)
      "": begin
        mode_workload();
        switch_rate(1'b1);
        mode_workload();
        switch_rate(1'b0);
        full_round(32);
        scan_shift_clocks();
      end
      "settings": begin
        fork
          poke_settings();
          full_round(32);
        join
      end
      "abort": begin
        fork
          poke_abort_details();
          timeout_round(8'h20);
        join
      end
      "gray": begin
        fork
          poke_gray_count();
          full_round(32);
        join
      end
      "scan": begin
        // The port shares the scan_en net, so the force reaches every root and leaf gate
        force dut.u_clocks.u_corr_gate.test_enable = 1'b0;
        $display("held_data: +bad, test enable of the clock gates forced to 0");
        scan_shift_clocks();
      end
      default: begin
        $fatal(1, "held_data: FAIL, unknown +bad=%s (settings, abort, gray or scan)", bad_kind);
      end
    endcase

    // Summarize
    summarize();
    if (failures != 0) begin
      $fatal(1, "held_data: FAIL, %0d faults", failures);
    end
    $display("held_data: PASS");
    $finish;
  end

  // Stop a hung run
  initial begin
    #800000;
    $fatal(1, "held_data: FAIL, time limit reached");
  end

endmodule
