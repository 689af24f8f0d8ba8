// Copepodin-CAL top-level testbench

`timescale 1ns/1ps

module copepodin_cal_tb;

  // Clock periods in ns
  localparam real PERIOD_PLL_B = 1.356336;
  localparam real PERIOD_SMP_A = 2.034505;
  localparam real PERIOD_SMP_B = 4.069010;
  localparam real PERIOD_SCAN = 10.0;

  // Inputs change this long after the edge of their clock.
  localparam real DRIVE_DELAY = 0.05;

  // Register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_GUARD = 12'h010;
  localparam logic [11:0] REG_TIMEOUT = 12'h014;
  localparam logic [11:0] REG_PILOT = 12'h018;
  localparam logic [11:0] REG_ROUNDS = 12'h01C;
  localparam logic [11:0] REG_TURNAROUND = 12'h020;
  localparam logic [11:0] REG_RESULTS = 12'h100;

  // Status and interrupt bits
  localparam int ST_BUSY = 0;
  localparam int ST_TABLE_READY = 1;
  localparam int ST_STREAM_BUSY = 2;
  localparam int ST_RATE_ACTIVE = 3;
  localparam int ST_SMP_RESET = 4;
  localparam int ST_START_PENDING = 5;
  localparam logic [31:0] IRQ_DONE = 32'h01;
  localparam logic [31:0] IRQ_ABORT_TIMEOUT = 32'h02;
  localparam logic [31:0] IRQ_ABORT_LATE = 32'h04;
  localparam logic [31:0] IRQ_ABORT_SMP = 32'h08;
  localparam logic [31:0] IRQ_REFUSED = 32'h10;
  localparam logic [31:0] IRQ_ALL = 32'h1F;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Minimum reset lengths, 16 cycles of the sample clock
  localparam int RESET_CYCLES = 16;

  // A round with a valid sample in every sample cycle stays under this many core cycles
  localparam longint ROUND_LIMIT = 36000;

  // The capture registers a sample, places it and counts it on three sample edges.
  localparam longint HOLD_COUNT_EDGES = 3;

  // Core edges from a held last sample's write count to the first coefficient word in turn 7: two for the count
  // synchronizer, and the correlator, solver and stream pipeline after it
  localparam longint STALL_EDGES_PASS0 = 4897;
  localparam longint STALL_EDGES_PASS1 = 2849;

  // Sample edges from the one that shows a timed-out window closed to the one that toggles the abort, after the
  // scheduler's drain
  localparam longint ABORT_LAUNCH_EDGES = 5;

  // The abort reaches cfg_irq at the first cfg_clk edge from this core edge after its toggle on: two for the abort
  // synchronizer and one for the correlator's toggle. IRQ_STATUS takes that toggle on the same edge in a simulation
  // without delays, because cfg_clk is a register output and rises after the core registers have changed.
  localparam longint ABORT_IRQ_EDGES = 3;

  // Core edges from buffer 7's write count to the prepare toggle of turn 6 at GUARD 32, and sample edges from that
  // core edge to the one at which the bench sees fe_tx_en[7] rise. A larger GUARD moves the toggle earlier by the
  // prepare offset and fe_tx_en[7] later by one sample edge a step.
  localparam longint PREPARE_EDGES_BUFFER7 = 1730;
  localparam longint TURN7_SAMPLE_EDGES = 21;

  // Test cases in tests/cases
  localparam int CASE_NOMINAL = 0;
  localparam int CASE_SECOND = 1;
  localparam int CASE_WRAP = 2;
  localparam int CASE_ZERO = 3;
  localparam int CASE_WEAK = 4;
  localparam int CASES = 5;

  // Design ports
  logic clk_pll_a = 1'b0;
  logic clk_pll_b = 1'b0;
  logic clk_smp_a = 1'b0;
  logic clk_smp_b = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_n = 1'b1;
  logic rst_smp_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic [255:0] fe_sample = '0;
  logic [7:0] fe_valid = '0;
  wire [7:0] fe_tx_en;
  wire [7:0] fe_rx_win;
  wire [63:0] coef_data;
  wire coef_valid;
  wire coef_last;
  logic coef_ready = 1'b1;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  wire cfg_irq;
  wire cfg_clk;

  copepodin_cal dut (
    .clk_pll_a(clk_pll_a),
    .clk_pll_b(clk_pll_b),
    .clk_smp_a(clk_smp_a),
    .clk_smp_b(clk_smp_b),
    .clk_scan(clk_scan),
    .rst_n(rst_n),
    .rst_smp_n(rst_smp_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .fe_sample(fe_sample),
    .fe_valid(fe_valid),
    .fe_tx_en(fe_tx_en),
    .fe_rx_win(fe_rx_win),
    .coef_data(coef_data),
    .coef_valid(coef_valid),
    .coef_last(coef_last),
    .coef_ready(coef_ready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .cfg_irq(cfg_irq),
    .cfg_clk(cfg_clk)
  );

  // Run control and reporting

  string test_name = "workload";
  int seed = 1;
  bit bad = 1'b0;
  int errors = 0;
  bit checks_on = 1'b0;
  bit [31:0] rng_main = 32'h1357_9bdf;
  bit [31:0] rng_fe = 32'h2468_ace1;
  bit [31:0] rng_ready = 32'h0f1e_2d3c;

  task automatic finish_run();
    if (errors == 0) begin
      $display("[%11.3f ns] %s: all checks passed", $realtime, test_name);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL [%11.3f ns] %s: %s", $realtime, test_name, message);
  endtask

  // End the run from one place, on request or after too many errors
  bit stop_requested = 1'b0;

  task automatic stop_run();
    stop_requested = 1'b1;
    wait (1'b0);
  endtask

  initial begin : run_end
    wait (stop_requested || errors >= 40);
    if (!stop_requested) note("too many errors, stopping");
    finish_run();
  end

  task automatic note(input string message);
    $display("[%11.3f ns] %s: %s", $realtime, test_name, message);
  endtask

  function automatic bit [31:0] next_random(inout bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_range(inout bit [31:0] state, input int low, input int high);
    bit [31:0] value;
    value = next_random(state);
    return low + int'(value % 32'(high - low + 1));
  endfunction

  // Clocks

  real period_pll_a = 0.904224;
  longint edges_pll_a = 0;
  longint edges_pll_b = 0;
  bit rate_b_bench = 1'b0;

  // Count each rising edge before it happens, so every process woken by it sees the new count.
  initial begin : gen_pll_a
    real next_edge;
    if (!$value$plusargs("period_ns=%f", period_pll_a)) period_pll_a = 0.904224;
    next_edge = 0.113;
    forever begin
      #(next_edge - $realtime);
      edges_pll_a++;
      clk_pll_a = 1'b1;
      next_edge += period_pll_a / 2.0;
      #(next_edge - $realtime);
      clk_pll_a = 1'b0;
      next_edge += period_pll_a / 2.0;
    end
  end

  initial begin : gen_pll_b
    real next_edge;
    next_edge = 0.377;
    forever begin
      #(next_edge - $realtime);
      edges_pll_b++;
      clk_pll_b = 1'b1;
      next_edge += PERIOD_PLL_B / 2.0;
      #(next_edge - $realtime);
      clk_pll_b = 1'b0;
      next_edge += PERIOD_PLL_B / 2.0;
    end
  end

  initial begin : gen_smp_a
    real next_edge;
    next_edge = 0.229;
    forever begin
      #(next_edge - $realtime);
      clk_smp_a = 1'b1;
      next_edge += PERIOD_SMP_A / 2.0;
      #(next_edge - $realtime);
      clk_smp_a = 1'b0;
      next_edge += PERIOD_SMP_A / 2.0;
    end
  end

  initial begin : gen_smp_b
    real next_edge;
    next_edge = 0.611;
    forever begin
      #(next_edge - $realtime);
      clk_smp_b = 1'b1;
      next_edge += PERIOD_SMP_B / 2.0;
      #(next_edge - $realtime);
      clk_smp_b = 1'b0;
      next_edge += PERIOD_SMP_B / 2.0;
    end
  end

  initial begin : gen_scan
    #1.0;
    forever begin
      clk_scan = 1'b1;
      #(PERIOD_SCAN / 2.0);
      clk_scan = 1'b0;
      #(PERIOD_SCAN / 2.0);
    end
  end

  // The bench follows the mode that the design reports in RATE_ACTIVE.
  wire fe_clk = rate_b_bench ? clk_smp_b : clk_smp_a;
  wire core_clk = rate_b_bench ? clk_pll_b : clk_pll_a;

  function automatic real core_period();
    return rate_b_bench ? PERIOD_PLL_B : period_pll_a;
  endfunction

  function automatic real sample_period();
    return rate_b_bench ? PERIOD_SMP_B : PERIOD_SMP_A;
  endfunction

  longint cfg_cycles = 0;
  always @(posedge cfg_clk) cfg_cycles++;

  // Note the core edge of the last cfg_clk edge, which fixes which core edges cfg_clk shares in mode A
  longint cfg_core_edge = 0;
  always @(posedge cfg_clk) cfg_core_edge = edges_pll_a;

  // Note the first cfg_clk edge off the old period during a rate switch
  // Every cfg_clk edge before it still comes from the old core source.
  real cfg_edge_time = 0.0;
  real old_cfg_period = 0.0;
  real root_switch_time = 0.0;
  bit root_watch = 1'b0;

  always @(posedge cfg_clk) begin : root_monitor
    real period;
    period = $realtime - cfg_edge_time;
    cfg_edge_time = $realtime;
    if (root_watch && root_switch_time == 0.0 &&
        (period < 0.99 * old_cfg_period || period > 1.01 * old_cfg_period)) begin
      root_switch_time = $realtime;
    end
  end

  // Test cases

  string case_names [CASES] = '{"nominal", "second", "wrap", "zero", "weak"};
  logic [31:0] case_params [CASES * 16];
  logic [31:0] case_samples [CASES * 8192];
  logic [31:0] case_results [CASES * 24];
  logic [63:0] case_coef [CASES * 128];
  bit case_loaded [CASES] = '{default: 1'b0};

  task automatic load_case(input int index);
    string folder;
    bit complete;
    folder = {"tests/cases/", case_names[index], "/"};
    if (case_loaded[index]) return;
    complete = 1'b1;
    // Fill with markers, so that a missing or short file shows
    for (int i = 0; i < 16; i++) case_params[index * 16 + i] = 32'hDEAD_BEEF;
    for (int i = 0; i < 8192; i++) case_samples[index * 8192 + i] = 32'hDEAD_BEEF;
    for (int i = 0; i < 24; i++) case_results[index * 24 + i] = 32'hDEAD_BEEF;
    for (int i = 0; i < 128; i++) case_coef[index * 128 + i] = 64'hDEAD_BEEF_DEAD_BEEF;
    $readmemh({folder, "params.hex"}, case_params, index * 16, index * 16 + 15);
    $readmemh({folder, "samples.hex"}, case_samples, index * 8192, index * 8192 + 8191);
    $readmemh({folder, "results.hex"}, case_results, index * 24, index * 24 + 23);
    $readmemh({folder, "coef.hex"}, case_coef, index * 128, index * 128 + 127);

    // Check the format of every file
    if (case_params[index * 16 + 15] !== 32'h0) complete = 1'b0;
    for (int t = 0; t < 8; t++) begin
      if (case_samples[index * 8192 + (t * 8 + t) * 128 + 127] !== 32'h0) complete = 1'b0;
    end
    for (int i = 0; i < 24; i++) begin
      logic [31:0] word;
      word = case_results[index * 24 + i];
      if (i >= 8 && i < 16) begin
        if (word[31:16] !== 16'h0) complete = 1'b0;
      end else if (word[31:16] !== {16{word[15]}}) begin
        complete = 1'b0;
      end
    end
    for (int i = 0; i < 128; i++) begin
      logic [63:0] word;
      word = case_coef[index * 128 + i];
      if (word[63:48] !== {9'h0, i[6:0]}) complete = 1'b0;
    end
    if (!complete) begin
      fail($sformatf("case %s in %s is missing, short or malformed", case_names[index], folder));
      stop_run();
    end
    case_loaded[index] = 1'b1;
    note($sformatf("loaded case %s", case_names[index]));
  endtask

  // Loops that access registers run to a variable bound, so that the simulator does not unroll them.
  int panel_count = 8;
  int field_count = 3;
  int sweep_half = 3;
  int start_lead = 9;
  int release_half = 1;
  int probe_lags = 5;
  int reset_lags = 9;

  // Settings that the registers hold, and those taken by the running round

  logic [7:0] set_guard = 8'd32;
  logic [15:0] set_timeout = 16'd1024;
  logic [14:0] set_pilot = 15'h0401;
  logic [7:0] set_turnaround [8] = '{default: 8'd16};
  logic [4:0] set_irq_enable = 5'h0;
  logic set_rate_b = 1'b0;

  logic [7:0] round_guard = 8'd32;
  logic [15:0] round_timeout = 16'd1024;
  logic [7:0] round_turnaround [8] = '{default: 8'd16};

  task automatic reset_settings();
    set_guard = 8'd32;
    set_timeout = 16'd1024;
    set_pilot = 15'h0401;
    for (int p = 0; p < 8; p++) set_turnaround[p] = 8'd16;
    set_irq_enable = 5'h0;
    set_rate_b = 1'b0;
  endtask

  // Round bookkeeping shared with the monitors

  bit round_active = 1'b0;
  int round_case = CASE_NOMINAL;
  int expect_turn = 0;
  int rounds_done = 0;
  bit relax_fe = 1'b0;
  real block_reset_fall_time = 0.0;
  real smp_reset_fall_time = 0.0;
  bit timeout_expected = 1'b0;
  longint tx_rise_total = 0;
  bit frame_armed = 1'b0;
  int frame_case = 0;
  int frame_round = 0;
  int frame_words = 0;
  int frame_mismatches = 0;
  bit frame_started = 1'b0;
  longint frame_start_edges = 0;

  // Front end: one sample a cycle per open window, with optional gaps and junk

  longint smp_cycle = 0;
  int fe_first_delay [8] = '{default: 0};
  int fe_gap_percent [8] = '{default: 0};
  int fe_hole_at [8] = '{default: -1};
  int fe_hole_length [8] = '{default: 0};
  int fe_stop_after [8] = '{default: 128};
  int fe_stop_turn = -1;
  bit fe_junk = 1'b0;

  // Held last sample of one panel in one turn
  int fe_hold_turn = -1;
  int fe_hold_panel = 0;
  int fe_hold_cycles = 0;
  longint fe_hold_until = 0;
  longint hold_arrival = -1;
  longint hold_count_edge = -1;
  longint hold_count_edges = 0;
  real hold_count_time = 0.0;

  // Timed-out window and the sample edge of the abort toggle that follows it
  bit abort_watch = 1'b0;
  longint abort_window_cycle = -1;
  longint abort_launch_edge = -1;
  longint abort_launch_edges = 0;
  real abort_launch_time = 0.0;

  // Sample edges seen up to a chosen core edge
  longint prepare_edges = PREPARE_EDGES_BUFFER7;
  longint mark_edge = -1;
  longint mark_samples = -1;
  real mark_time = 0.0;

  always @(posedge clk_pll_a) begin
    if (edges_pll_a == mark_edge) begin
      mark_samples = smp_cycle;
      mark_time = $realtime;
    end
  end

  int fe_count [8] = '{default: 0};
  int fe_limit [8] = '{default: 128};
  int fe_wait [8] = '{default: 0};
  int fe_hole_left [8] = '{default: 0};
  bit fe_hole_done [8] = '{default: 1'b0};
  int fe_junk_left [8] = '{default: 0};
  longint fe_last_drive [8] = '{default: 0};
  logic [7:0] win_prev = '0;
  logic [7:0] tx_prev = '0;
  longint tx_rise_cycle [8] = '{default: 0};
  longint tx_edges_a [8] = '{default: 0};
  longint strobe_cycle = 0;
  int tx_current = -1;
  bit turn_opened = 1'b0;
  int closed_cycles = 0;

  task automatic clear_front_end();
    for (int j = 0; j < 8; j++) begin
      fe_first_delay[j] = 0;
      fe_gap_percent[j] = 0;
      fe_hole_at[j] = -1;
      fe_hole_length[j] = 0;
      fe_stop_after[j] = 128;
    end
    fe_stop_turn = -1;
    fe_junk = 1'b0;
  endtask

  always @(posedge fe_clk) begin : front_end
    logic [7:0] window;
    logic [7:0] transmit;
    logic [7:0] window_rise;
    logic [7:0] window_fall;
    logic [7:0] transmit_rise;
    logic [7:0] transmit_fall;
    logic [7:0] next_valid;
    logic [255:0] next_sample;
    bit monitor;

    smp_cycle++;
    if (smp_cycle == hold_count_edge) begin
      hold_count_edges = edges_pll_a;
      hold_count_time = $realtime;
      mark_edge = edges_pll_a + prepare_edges;
    end
    if (smp_cycle == abort_launch_edge) begin
      abort_launch_edges = edges_pll_a;
      abort_launch_time = $realtime;
    end
    window = fe_rx_win;
    transmit = fe_tx_en;
    monitor = checks_on && rst_n === 1'b1;

    // Check outputs while the sample domain is in reset
    if (monitor && rst_smp_n === 1'b0 && $realtime > smp_reset_fall_time &&
        (window !== 8'h0 || transmit !== 8'h0)) begin
      fail($sformatf("fe_tx_en %b fe_rx_win %b during rst_smp_n, expected 0", transmit, window));
    end

    if (monitor && ($isunknown(window) || $isunknown(transmit))) begin
      fail($sformatf("unknown fe_tx_en %b or fe_rx_win %b", transmit, window));
    end else if (monitor) begin
      transmit_rise = transmit & ~tx_prev;
      transmit_fall = ~transmit & tx_prev;
      window_rise = window & ~win_prev;
      window_fall = ~window & win_prev;

      // Check the transmitters
      if ($countones(transmit) > 1) fail($sformatf("fe_tx_en %b has more than one transmitter", transmit));
      for (int p = 0; p < 8; p++) begin
        if (transmit_rise[p]) begin
          tx_rise_cycle[p] = smp_cycle;
          tx_edges_a[p] = edges_pll_a;
          tx_rise_total++;
          if (!round_active) fail($sformatf("fe_tx_en[%0d] rose with no round running", p));
          else if (p != expect_turn) fail($sformatf("fe_tx_en[%0d] rose in turn %0d", p, expect_turn));
          tx_current = p;
          turn_opened = 1'b0;
          closed_cycles = 0;
        end
      end

      // Check the strobe against the transmitter's turnaround
      if (window_rise != 8'h0) begin
        strobe_cycle = smp_cycle;
        if (tx_current < 0 || transmit[tx_current] !== 1'b1) begin
          fail($sformatf("fe_rx_win %b opened with no transmitter", window_rise));
        end else begin
          if (window_rise != ~(8'h1 << tx_current) || win_prev != 8'h0) begin
            fail($sformatf("turn %0d opened fe_rx_win %b with %b open, expected %b", tx_current, window_rise,
                           win_prev, ~(8'h1 << tx_current)));
          end
          if (smp_cycle - tx_rise_cycle[tx_current] != longint'(round_turnaround[tx_current])) begin
            fail($sformatf("turn %0d: fe_rx_win rose %0d sample cycles after fe_tx_en, expected TURNAROUND %0d",
                           tx_current, smp_cycle - tx_rise_cycle[tx_current], round_turnaround[tx_current]));
          end
          turn_opened = 1'b1;
        end
      end
      if ((window & transmit) != 8'h0) begin
        fail($sformatf("fe_rx_win %b open while its panel transmits (fe_tx_en %b)", window, transmit));
      end

      // Check that each window closes after its 128th sample or at the timeout
      for (int j = 0; j < 8; j++) begin
        if (window_fall[j] && rst_smp_n === 1'b1) begin
          if (fe_count[j] == 128) begin
            if (smp_cycle - fe_last_drive[j] < 2 || smp_cycle - fe_last_drive[j] > 3) begin
              fail($sformatf("fe_rx_win[%0d] fell %0d cycles after its 128th sample was driven, expected 2 or 3",
                             j, smp_cycle - fe_last_drive[j]));
            end
          end else if (timeout_expected) begin
            if (smp_cycle - strobe_cycle < round_timeout || smp_cycle - strobe_cycle > round_timeout + 2) begin
              fail($sformatf("fe_rx_win[%0d] closed %0d cycles after the strobe, expected TIMEOUT %0d",
                             j, smp_cycle - strobe_cycle, round_timeout));
            end
            if (abort_watch && abort_launch_edge < 0) begin
              abort_window_cycle = smp_cycle;
              abort_launch_edge = smp_cycle + ABORT_LAUNCH_EDGES - (bad ? 1 : 0);
            end
          end else if (!relax_fe) begin
            fail($sformatf("fe_rx_win[%0d] closed after %0d samples", j, fe_count[j]));
          end
        end
      end

      // Check that the transmitter stops when its windows have closed
      if (tx_current >= 0 && transmit_fall[tx_current]) begin
        if (!relax_fe && !timeout_expected && rst_smp_n === 1'b1) begin
          if (window != 8'h0) fail($sformatf("fe_tx_en[%0d] fell with fe_rx_win %b open", tx_current, window));
          if (!turn_opened) fail($sformatf("fe_tx_en[%0d] fell before its windows opened", tx_current));
        end
        if (turn_opened) expect_turn++;
        tx_current = -1;
      end else if (tx_current >= 0 && turn_opened && window == 8'h0) begin
        closed_cycles++;
        if (closed_cycles == 4) begin
          fail($sformatf("fe_tx_en[%0d] still high 4 cycles after its last window closed", tx_current));
        end
      end
    end

    // Drive the next sample of every panel
    next_valid = '0;
    next_sample = '0;
    for (int j = 0; j < 8; j++) begin
      logic [31:0] data;
      data = fe_junk ? next_random(rng_fe) : 32'h0;
      if (window[j] === 1'b1 && win_prev[j] !== 1'b1) begin
        fe_count[j] = 0;
        fe_limit[j] = (fe_stop_turn >= 0 && fe_stop_turn == tx_current) ? fe_stop_after[j] : 128;
        fe_wait[j] = fe_first_delay[j];
        fe_hole_left[j] = 0;
        fe_hole_done[j] = 1'b0;
        if (tx_current == fe_hold_turn && j == fe_hold_panel) begin
          fe_hold_until = smp_cycle + longint'(fe_hold_cycles);
        end
      end
      if (window[j] !== 1'b1 && win_prev[j] === 1'b1) fe_junk_left[j] = 12;

      // Send the next sample while the window is open, unless a delay, hole or gap holds it
      if (window[j] === 1'b1 && fe_count[j] < fe_limit[j]) begin
        if (fe_wait[j] > 0) begin
          fe_wait[j]--;
        end else if (fe_hole_left[j] > 0) begin
          fe_hole_left[j]--;
        end else if (fe_count[j] == fe_hole_at[j] && !fe_hole_done[j]) begin
          fe_hole_left[j] = fe_hole_length[j] - 1;
          fe_hole_done[j] = 1'b1;
        end else if (tx_current == fe_hold_turn && j == fe_hold_panel && fe_count[j] == 127 &&
                     smp_cycle < fe_hold_until) begin
          next_valid[j] = 1'b0;
        end else if (tx_current >= 0 &&
                     !(fe_gap_percent[j] > 0 && random_range(rng_fe, 0, 99) < fe_gap_percent[j])) begin
          data = case_samples[round_case * 8192 + (tx_current * 8 + j) * 128 + fe_count[j]];
          next_valid[j] = 1'b1;
          fe_count[j]++;
          if (fe_count[j] == 128) fe_last_drive[j] = smp_cycle;
          if (fe_count[j] == 128 && tx_current == fe_hold_turn && j == fe_hold_panel) begin
            hold_arrival = smp_cycle + 1;
            hold_count_edge = hold_arrival + HOLD_COUNT_EDGES - (bad ? 1 : 0);
          end
        end
      end

      // Send junk after the last sample, after the window, and during resets, which the design must ignore
      if (window[j] === 1'b1 && fe_count[j] == 128 && !next_valid[j]) begin
        next_valid[j] = fe_junk;
      end else if (window[j] !== 1'b1 && fe_junk && fe_junk_left[j] > 0) begin
        fe_junk_left[j]--;
        next_valid[j] = 1'b1;
      end
      if (rst_n !== 1'b1 || rst_smp_n !== 1'b1) begin
        data = next_random(rng_fe);
        next_valid[j] = 1'b1;
      end
      next_sample[32 * j +: 32] = data;
    end
    win_prev = window;
    tx_prev = transmit;

    #(DRIVE_DELAY);
    fe_valid = next_valid;
    fe_sample = next_sample;
  end

  // Coefficient stream: ready pattern and monitor

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_CREDIT = 3;
  int ready_mode = READY_HIGH;
  int ready_low_percent = 50;
  int ready_credit = 0;

  logic stream_stalled = 1'b0;
  logic [63:0] stream_held_data = '0;
  logic stream_held_last = 1'b0;

  // Monitor the stream, then drive coef_ready for the next cycle
  always @(posedge core_clk) begin : stream_monitor
    logic valid;
    logic ready;
    logic last;
    logic [63:0] data;
    logic next_ready;
    valid = coef_valid;
    ready = coef_ready;
    last = coef_last;
    data = coef_data;
    if (checks_on && rst_n === 1'b1) begin
      if ($isunknown(valid)) fail("coef_valid is unknown");
      if (frame_armed && !frame_started && valid === 1'b1) begin
        frame_started = 1'b1;
        frame_start_edges = edges_pll_a;
      end
      if (stream_stalled && (valid !== 1'b1 || data !== stream_held_data || last !== stream_held_last)) begin
        fail($sformatf("stream changed while stalled: valid %b data %h last %b, held %h last %b", valid, data,
                       last, stream_held_data, stream_held_last));
      end
      if (valid === 1'b1 && ready === 1'b1) begin
        logic [63:0] expected;
        if (ready_credit > 0) ready_credit--;
        if (!frame_armed) begin
          fail($sformatf("coefficient word %h sent with no frame due", data));
        end else begin
          expected = case_coef[frame_case * 128 + frame_words];
          expected[63:56] = frame_round[7:0];
          if (data !== expected) begin
            frame_mismatches++;
            if (frame_mismatches <= 6) begin
              fail($sformatf("coefficient word %0d (panel %0d bin %0d): expected %h, seen %h", frame_words,
                             frame_words / 16, frame_words % 16, expected, data));
            end
          end
          if (last !== (frame_words == 127)) begin
            fail($sformatf("coef_last %b on word %0d", last, frame_words));
          end
          frame_words++;
          if (frame_words == 128) begin
            frame_armed = 1'b0;
            if (frame_mismatches > 6) fail($sformatf("%0d coefficient words differ in all", frame_mismatches));
            note($sformatf("frame of round %0d received, %0d of 128 words differ", frame_round,
                           frame_mismatches));
          end
        end
      end
      stream_stalled = valid === 1'b1 && ready !== 1'b1;
      stream_held_data = data;
      stream_held_last = last;
    end else begin
      stream_stalled = 1'b0;
    end

    case (ready_mode)
      READY_LOW: next_ready = 1'b0;
      READY_RANDOM: next_ready = random_range(rng_ready, 0, 99) >= ready_low_percent;
      READY_CREDIT: next_ready = ready_credit > 0;
      default: next_ready = 1'b1;
    endcase
    #(DRIVE_DELAY);
    coef_ready = next_ready;
  end

  // Reset checks: outputs low while each reset is asserted

  task automatic check_reset_outputs(input string which);
    if (coef_valid !== 1'b0 || fe_tx_en !== 8'h0 || fe_rx_win !== 8'h0 || s_axi_awready !== 1'b0 ||
        s_axi_wready !== 1'b0 || s_axi_bvalid !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_rvalid !== 1'b0 ||
        cfg_irq !== 1'b0) begin
      fail($sformatf("during %s: coef_valid %b fe_tx_en %b fe_rx_win %b awready %b wready %b bvalid %b arready %b rvalid %b cfg_irq %b, expected all 0",
                     which, coef_valid, fe_tx_en, fe_rx_win, s_axi_awready, s_axi_wready, s_axi_bvalid,
                     s_axi_arready, s_axi_rvalid, cfg_irq));
    end
  endtask

  always @(negedge clk_pll_a) begin
    if (checks_on && rst_n === 1'b0 && $realtime > block_reset_fall_time) check_reset_outputs("rst_n");
  end

  always @(negedge rst_n) begin
    #0.1;
    if (checks_on && rst_n === 1'b0) check_reset_outputs("rst_n (at once)");
  end

  always @(negedge rst_smp_n) begin
    #0.1;
    if (checks_on && rst_n === 1'b1 && rst_smp_n === 1'b0 && (fe_tx_en !== 8'h0 || fe_rx_win !== 8'h0)) begin
      fail($sformatf("fe_tx_en %b fe_rx_win %b just after rst_smp_n fell, expected 0", fe_tx_en, fe_rx_win));
    end
  end

  // cfg_clk held low during rst_n

  int cfg_reset_count = 0;
  int cfg_reset_low_edges = 0;
  longint cfg_reset_checked = 0;
  longint cfg_reset_high = 0;
  bit cfg_reset_rise_seen = 1'b0;
  bit cfg_reset_high_seen = 1'b0;

  // Report each kind of failure once per reset, so that a divider that runs through the reset still lets the run end
  always @(negedge rst_n) begin
    cfg_reset_count++;
    cfg_reset_rise_seen = 1'b0;
    cfg_reset_high_seen = 1'b0;
  end

  // Skip a rise in the time step of the fall, which comes from the core edge before it. The time of the fall is
  // written before rst_n falls, and rst_n is high from time 0, so nothing is judged before the first reset.
  always @(posedge cfg_clk) begin : cfg_reset_rise
    if (rst_n === 1'b0 && $realtime > block_reset_fall_time && !cfg_reset_rise_seen) begin
      cfg_reset_rise_seen = 1'b1;
      fail("cfg_clk rose during rst_n, expected it held low until rst_n rises");
    end
  end

  // Count the core edges that see rst_n low, and judge from the third on, when the reset has lasted two core cycles
  always @(negedge clk_pll_a) begin : cfg_reset_level
    if (rst_n !== 1'b0) begin
      cfg_reset_low_edges = 0;
    end else begin
      cfg_reset_low_edges++;
      if (cfg_reset_low_edges >= 3) begin
        cfg_reset_checked++;
        if (cfg_clk !== 1'b0) begin
          cfg_reset_high++;
          if (!cfg_reset_high_seen) begin
            fail($sformatf("cfg_clk %b at core edge %0d of rst_n, expected 0", cfg_clk, cfg_reset_low_edges));
          end
          cfg_reset_high_seen = 1'b1;
        end
      end
    end
  end

  task automatic report_cfg_reset();
    note($sformatf("cfg_clk during rst_n: %0d core edges checked in %0d resets, %0d of them high", cfg_reset_checked,
                   cfg_reset_count, cfg_reset_high));
    if (cfg_reset_checked == 0) fail("cfg_clk was never checked during rst_n");
  endtask

  // AXI4-Lite monitor

  bit aw_pending = 1'b0;
  bit w_pending = 1'b0;
  bit ar_pending = 1'b0;
  bit b_stalled = 1'b0;
  bit r_stalled = 1'b0;
  logic [1:0] b_held_resp = '0;
  logic [1:0] r_held_resp = '0;
  logic [31:0] r_held_data = '0;

  always @(posedge cfg_clk) begin : axi_monitor
    if (checks_on && rst_n === 1'b1) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, cfg_irq})) begin
        fail($sformatf("unknown AXI control: awready %b wready %b bvalid %b arready %b rvalid %b cfg_irq %b",
                       s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, cfg_irq));
      end

      // Check that responses hold until accepted
      if (b_stalled && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_held_resp)) begin
        fail($sformatf("bvalid %b bresp %b changed before bready", s_axi_bvalid, s_axi_bresp));
      end
      if (r_stalled && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== r_held_resp || s_axi_rdata !== r_held_data)) begin
        fail($sformatf("rvalid %b rresp %b rdata %h changed before rready", s_axi_rvalid, s_axi_rresp,
                       s_axi_rdata));
      end

      // Check one outstanding write and one outstanding read
      if (aw_pending && s_axi_awready === 1'b1) fail("awready high while a write is outstanding");
      if (w_pending && s_axi_wready === 1'b1) fail("wready high while a write is outstanding");
      if (ar_pending && s_axi_arready === 1'b1) fail("arready high while a read is outstanding");
      if (s_axi_bvalid === 1'b1 && !(aw_pending && w_pending)) fail("bvalid with no accepted write");
      if (s_axi_rvalid === 1'b1 && !ar_pending) fail("rvalid with no accepted read");

      if (s_axi_awvalid && s_axi_awready === 1'b1) aw_pending = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) w_pending = 1'b1;
      if (s_axi_arvalid && s_axi_arready === 1'b1) ar_pending = 1'b1;
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        aw_pending = 1'b0;
        w_pending = 1'b0;
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) ar_pending = 1'b0;
      b_stalled = s_axi_bvalid === 1'b1 && !s_axi_bready;
      r_stalled = s_axi_rvalid === 1'b1 && !s_axi_rready;
      b_held_resp = s_axi_bresp;
      r_held_resp = s_axi_rresp;
      r_held_data = s_axi_rdata;
    end else begin
      aw_pending = 1'b0;
      w_pending = 1'b0;
      ar_pending = 1'b0;
      b_stalled = 1'b0;
      r_stalled = 1'b0;
    end
  end

  // Record when the interrupt rises, in edges of both core sources
  longint irq_rise_edges_a = 0;
  longint irq_rise_edges_b = 0;
  longint irq_rises = 0;
  longint irq_rise_cycle = 0;
  real irq_rise_time = 0.0;
  always @(posedge cfg_irq) begin
    irq_rise_time = $realtime;
    irq_rise_edges_a = edges_pll_a;
    irq_rise_edges_b = edges_pll_b;
    irq_rise_cycle = cfg_cycles;
    irq_rises++;
  end

  // AXI4-Lite master on cfg_clk

  localparam int AXI_WAIT_LIMIT = 400;
  bit axi_random_order = 1'b0;
  real last_b_time = 0.0;
  longint last_b_edges_a = 0;
  longint last_b_edges_b = 0;
  longint last_b_cycle = 0;
  real last_w_accept_time = 0.0;
  real last_ar_accept_time = 0.0;

  // Requests to the write and read ports, which run as processes of their own
  bit write_go = 1'b0;
  logic [11:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0] write_strobe = '0;
  logic [1:0] write_result = '0;
  bit read_go = 1'b0;
  bit read_check = 1'b0;
  logic [11:0] read_address = '0;
  logic [31:0] read_data = '0;
  logic [1:0] read_result = '0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_go = 1'b1;
    wait (!write_go);
    response = write_result;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    read_address = address;
    read_check = 1'b0;
    read_go = 1'b1;
    wait (!read_go);
    data = read_data;
    response = read_result;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    read_address = address;
    read_check = 1'b1;
    read_go = 1'b1;
    wait (!read_go);
    data = read_data;
  endtask

  initial begin : write_port
    int order;
    int response_delay;
    int waited;
    bit aw_done;
    bit w_done;
    forever begin
      wait (write_go);
      order = axi_random_order ? random_range(rng_main, 0, 2) : 0;
      response_delay = axi_random_order ? random_range(rng_main, 0, 2) : 0;

      // Present address and data in the chosen order
      @(posedge cfg_clk);
      #(DRIVE_DELAY);
      s_axi_awaddr = write_address;
      s_axi_wdata = write_data;
      s_axi_wstrb = write_strobe;
      s_axi_awvalid = order != 2;
      s_axi_wvalid = order != 1;
      aw_done = 1'b0;
      w_done = 1'b0;
      waited = 0;
      while (!(aw_done && w_done)) begin
        @(posedge cfg_clk);
        if (s_axi_awvalid && s_axi_awready === 1'b1) aw_done = 1'b1;
        if (s_axi_wvalid && s_axi_wready === 1'b1) w_done = 1'b1;
        if (aw_done && w_done) last_w_accept_time = $realtime;
        waited++;
        if (waited > AXI_WAIT_LIMIT) begin
          fail($sformatf("write to %h not accepted within %0d cycles", write_address, AXI_WAIT_LIMIT));
          stop_run();
        end
        #(DRIVE_DELAY);
        if (aw_done) s_axi_awvalid = 1'b0;
        if (w_done) s_axi_wvalid = 1'b0;
        if (order == 1 && aw_done && !w_done) s_axi_wvalid = 1'b1;
        if (order == 2 && w_done && !aw_done) s_axi_awvalid = 1'b1;
      end

      // Take the response, sometimes late
      repeat (response_delay) @(posedge cfg_clk);
      #(DRIVE_DELAY);
      s_axi_bready = 1'b1;
      waited = 0;
      forever begin
        @(posedge cfg_clk);
        if (s_axi_bvalid === 1'b1) break;
        waited++;
        if (waited > AXI_WAIT_LIMIT) begin
          fail($sformatf("no write response from %h within %0d cycles", write_address, AXI_WAIT_LIMIT));
          stop_run();
        end
      end
      write_result = s_axi_bresp;
      last_b_time = $realtime;
      last_b_edges_a = edges_pll_a;
      last_b_edges_b = edges_pll_b;
      last_b_cycle = cfg_cycles;
      #(DRIVE_DELAY);
      s_axi_bready = 1'b0;
      write_go = 1'b0;
    end
  end

  initial begin : read_port
    int response_delay;
    int waited;
    forever begin
      wait (read_go);
      response_delay = axi_random_order ? random_range(rng_main, 0, 2) : 0;
      @(posedge cfg_clk);
      #(DRIVE_DELAY);
      s_axi_araddr = read_address;
      s_axi_arvalid = 1'b1;
      waited = 0;
      forever begin
        @(posedge cfg_clk);
        if (s_axi_arready === 1'b1) break;
        waited++;
        if (waited > AXI_WAIT_LIMIT) begin
          fail($sformatf("read of %h not accepted within %0d cycles", read_address, AXI_WAIT_LIMIT));
          stop_run();
        end
      end
      last_ar_accept_time = $realtime;
      #(DRIVE_DELAY);
      s_axi_arvalid = 1'b0;
      repeat (response_delay) @(posedge cfg_clk);
      #(DRIVE_DELAY);
      s_axi_rready = 1'b1;
      waited = 0;
      forever begin
        @(posedge cfg_clk);
        if (s_axi_rvalid === 1'b1) break;
        waited++;
        if (waited > AXI_WAIT_LIMIT) begin
          fail($sformatf("no read data from %h within %0d cycles", read_address, AXI_WAIT_LIMIT));
          stop_run();
        end
      end
      read_data = s_axi_rdata;
      read_result = s_axi_rresp;
      if (read_check) begin
        if (read_result !== RESP_OKAY) fail($sformatf("read of %h answered %b", read_address, read_result));
        else check_read_format(read_address, read_data);
      end
      #(DRIVE_DELAY);
      s_axi_rready = 1'b0;
      read_go = 1'b0;
    end
  end

  // Check the reserved and sign bits of a register read
  task automatic check_read_format(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] mask;
    bit signed_field;
    signed_field = 1'b0;
    mask = 32'h0;
    case (address)
      REG_CTRL: mask = 32'h2;
      REG_STATUS: mask = 32'hFF3F;
      REG_IRQ_STATUS: mask = 32'h1F;
      REG_IRQ_ENABLE: mask = 32'h1F;
      REG_GUARD: mask = 32'hFF;
      REG_TIMEOUT: mask = 32'hFFFF;
      REG_PILOT: mask = 32'h7F7F;
      REG_ROUNDS: mask = 32'hFF;
      default: begin
        if (address >= REG_TURNAROUND && address < REG_TURNAROUND + 12'h20) mask = 32'hFF;
        else if (address[3:0] == 4'h4) mask = 32'hFFFF;
        else signed_field = 1'b1;
      end
    endcase
    if (signed_field) begin
      if (data[31:16] !== {16{data[15]}}) fail($sformatf("read of %h gave %h, not sign-extended", address, data));
    end else if ((data & ~mask) !== 32'h0) begin
      fail($sformatf("read of %h gave %h, unused bits set (mask %h)", address, data, mask));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response !== RESP_OKAY) fail($sformatf("write of %h to %h answered %b", data, address, response));
  endtask

  task automatic reg_write_strobe(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== RESP_OKAY) fail($sformatf("write of %h to %h answered %b", data, address, response));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s: read %h at %h, expected %h", what, data, address, expected));
  endtask

  // Poll STATUS until one bit has the wanted value
  task automatic wait_status(input int bit_index, input logic value, input int max_reads, input string what,
                             output logic [31:0] status);
    for (int i = 0; i < max_reads; i++) begin
      reg_read(REG_STATUS, status);
      if (status[bit_index] === value) return;
    end
    fail($sformatf("STATUS bit %0d (%s) not %b after %0d reads, last %h", bit_index, what, value, max_reads,
                   status));
    stop_run();
  endtask

  // Wait for the interrupt and return the status bits
  task automatic wait_irq(input int max_cycles, input string what, output logic [31:0] irq_bits);
    int waited;
    waited = 0;
    while (cfg_irq !== 1'b1 && waited < max_cycles) begin
      @(posedge cfg_clk);
      waited++;
    end
    if (cfg_irq !== 1'b1) begin
      fail($sformatf("no interrupt within %0d cfg_clk cycles while waiting for %s", max_cycles, what));
      stop_run();
    end
    reg_read(REG_IRQ_STATUS, irq_bits);
    if ((irq_bits & IRQ_ABORT_LATE) != 0) fail("ABORT_LATE_RELEASE set: a release reached the scheduler late");
  endtask

  // Clear interrupt bits and check that the interrupt follows
  task automatic clear_irq(input logic [31:0] bits);
    logic [31:0] left;
    reg_write(REG_IRQ_STATUS, bits);
    reg_read(REG_IRQ_STATUS, left);
    if ((left & bits) != 0) fail($sformatf("IRQ_STATUS %h after clearing %h", left, bits));
    repeat (2) @(posedge cfg_clk);
    if (cfg_irq !== |(left[4:0] & set_irq_enable)) begin
      fail($sformatf("cfg_irq %b with IRQ_STATUS %h and IRQ_ENABLE %h", cfg_irq, left, set_irq_enable));
    end
  endtask

  // Rounds

  task automatic write_settings();
    reg_write(REG_PILOT, {17'h0, set_pilot});
    reg_write(REG_GUARD, {24'h0, set_guard});
    reg_write(REG_TIMEOUT, {16'h0, set_timeout});
    for (int p = 0; p < panel_count; p++) reg_write(REG_TURNAROUND + 12'(4 * p), {24'h0, set_turnaround[p]});
  endtask

  task automatic program_case(input int index);
    load_case(index);
    set_pilot = case_params[index * 16][14:0];
    set_guard = case_params[index * 16 + 1][7:0];
    set_timeout = case_params[index * 16 + 2][15:0];
    for (int p = 0; p < 8; p++) set_turnaround[p] = case_params[index * 16 + 3 + p][7:0];
    write_settings();
  endtask

  // Take the settings and arm the monitors for a round of one case
  task automatic arm_round(input int index);
    round_case = index;
    round_guard = set_guard;
    round_timeout = set_timeout;
    for (int p = 0; p < 8; p++) round_turnaround[p] = set_turnaround[p];
    expect_turn = 0;
    frame_case = index;
    frame_round = rounds_done;
    frame_words = 0;
    frame_mismatches = 0;
    frame_started = 1'b0;
    frame_armed = 1'b1;
    round_active = 1'b1;
  endtask

  task automatic disarm_round();
    round_active = 1'b0;
    if (frame_words != 0) fail($sformatf("%0d words of a frame sent for a round that did not complete", frame_words));
    frame_armed = 1'b0;
  endtask

  longint start_edges = 0;
  longint start_cycle = 0;
  bit start_rate_b = 1'b0;
  longint longest_round = 0;
  longint last_round_cycles = 0;

  // Write START and note the time of its response
  task automatic start_write(input int index);
    arm_round(index);
    note($sformatf("round %0d: START with case %s", rounds_done, case_names[index]));
    reg_write(REG_CTRL, {30'h0, set_rate_b, 1'b1});
    start_rate_b = rate_b_bench;
    start_edges = rate_b_bench ? last_b_edges_b : last_b_edges_a;
    start_cycle = last_b_cycle;
  endtask

  // Write START and check that it was accepted
  task automatic start_now(input int index);
    logic [31:0] status;
    logic [31:0] irq_bits;
    start_write(index);
    repeat (4) @(posedge cfg_clk);
    reg_read(REG_STATUS, status);
    if (status[ST_BUSY] !== 1'b1) fail($sformatf("STATUS %h after START, expected BUSY", status));
    if (cfg_irq === 1'b1) begin
      reg_read(REG_IRQ_STATUS, irq_bits);
      if ((irq_bits & IRQ_REFUSED) != 0) fail("START refused while idle");
    end
  endtask

  task automatic check_results(input int index);
    logic [31:0] data;
    int wrong;
    wrong = 0;
    for (int p = 0; p < panel_count; p++) begin
      for (int field = 0; field < field_count; field++) begin
        logic [31:0] expected;
        expected = case_results[index * 24 + field * 8 + p];
        reg_read(REG_RESULTS + 12'(16 * p + 4 * field), data);
        if (data !== expected) begin
          wrong++;
          fail($sformatf("%s[%0d] of case %s: expected %h, read %h", field == 0 ? "DELAY" : field == 1 ?
                         "PHASE" : "GAIN", p, case_names[index], expected, data));
        end
      end
    end
    if (wrong == 0) note($sformatf("results of case %s match the model", case_names[index]));
  endtask

  task automatic check_results_zero();
    for (int p = 0; p < panel_count; p++) begin
      for (int field = 0; field < field_count; field++) begin
        expect_read(REG_RESULTS + 12'(16 * p + 4 * field), 32'h0, "result after rst_n");
      end
    end
  endtask

  task automatic wait_frame(input int max_cycles);
    int waited;
    waited = 0;
    while (frame_armed && waited < max_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    if (frame_armed) begin
      fail($sformatf("frame incomplete after %0d core cycles: %0d words", max_cycles, frame_words));
      stop_run();
    end
  endtask

  // Wait for DONE, print the round length, and check results, ROUNDS and the frame
  task automatic finish_round(input bit print_figure, input bit wait_for_frame);
    logic [31:0] irq_bits;
    wait_irq(start_rate_b ? 40000 : 50000, "DONE", irq_bits);
    if (irq_bits !== IRQ_DONE) begin
      fail($sformatf("round %0d ended with IRQ_STATUS %h, expected DONE", rounds_done, irq_bits));
      stop_run();
    end
    complete_round(print_figure, wait_for_frame);
  endtask

  // Check a round whose DONE has been seen
  task automatic complete_round(input bit print_figure, input bit wait_for_frame);
    logic [31:0] status;
    longint cycles;
    cycles = start_rate_b ? irq_rise_edges_b - start_edges : irq_rise_edges_a - start_edges;
    if (print_figure) begin
      note($sformatf("round %0d done after %0d core cycles", rounds_done, cycles));
      $display("FIGURE round_cycles %0d", cycles);
      if (cycles >= ROUND_LIMIT) fail($sformatf("round %0d took %0d core cycles, the limit is under %0d", rounds_done,
                                                cycles, ROUND_LIMIT));
      if (cycles > longest_round) longest_round = cycles;
      last_round_cycles = cycles;
    end else begin
      note($sformatf("round %0d done", rounds_done));
    end
    round_active = 1'b0;
    rounds_done++;
    clear_irq(IRQ_DONE);
    reg_read(REG_STATUS, status);
    if (status[ST_BUSY] !== 1'b0) fail($sformatf("STATUS %h after DONE, expected BUSY 0", status));
    check_results(frame_case);
    expect_read(REG_ROUNDS, 32'(rounds_done % 256), "ROUNDS after DONE");
    if (wait_for_frame) begin
      wait_frame(20000);
      repeat (4) @(posedge cfg_clk);
      reg_read(REG_STATUS, status);
      if (status[ST_STREAM_BUSY] !== 1'b0) fail($sformatf("STATUS %h after the frame, expected STREAM_BUSY 0",
                                                          status));
    end
  endtask

  task automatic run_round(input int index, input bit print_figure);
    program_case(index);
    start_now(index);
    finish_round(print_figure, 1'b1);
  endtask

  // Expect an abort with one cause and check that the round left no trace
  task automatic expect_abort(input logic [31:0] cause, input string what);
    logic [31:0] irq_bits;
    logic [31:0] status;
    wait_irq(50000, what, irq_bits);
    if (irq_bits !== cause) fail($sformatf("%s: IRQ_STATUS %h, expected %h", what, irq_bits, cause));
    else note($sformatf("%s: round aborted as expected", what));
    disarm_round();
    clear_irq(irq_bits);
    reg_read(REG_STATUS, status);
    if (status[ST_BUSY] !== 1'b0) fail($sformatf("%s: STATUS %h after the abort, expected BUSY 0", what, status));
  endtask

  // Resets

  task automatic pulse_rst_n(input real low_ns);
    round_active = 1'b0;
    frame_armed = 1'b0;
    relax_fe = 1'b1;
    block_reset_fall_time = $realtime;
    rst_n = 1'b0;
    rate_b_bench = 1'b0;
    #(low_ns);
    rounds_done = 0;
    reset_settings();
    tx_current = -1;
    rst_n = 1'b1;
    relax_fe = 1'b0;
  endtask

  // Pulse the sample reset for its minimum length, from the current time
  task automatic pulse_rst_smp();
    smp_reset_fall_time = $realtime;
    rst_smp_n = 1'b0;
    #(RESET_CYCLES * sample_period());
    rst_smp_n = 1'b1;
  endtask

  task automatic initial_reset();
    logic [31:0] status;
    reset_settings();
    clear_front_end();
    #1.0;
    rst_n = 1'b0;
    rst_smp_n = 1'b0;
    #0.05;
    checks_on = 1'b1;
    #40.0;
    rst_smp_n = 1'b1;
    #2.0;
    rst_n = 1'b1;
    note("reset released");
    wait_status(ST_TABLE_READY, 1'b1, 200, "TABLE_READY", status);
  endtask

  task automatic enable_irqs();
    set_irq_enable = 5'h1F;
    reg_write(REG_IRQ_ENABLE, IRQ_ALL);
  endtask

  // Runs

  // Two rounds with an idle gap between them, for throughput and power
  task automatic test_workload();
    run_round(CASE_NOMINAL, 1'b1);
    repeat (200) @(posedge core_clk);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    note("idle window begins");
    #3000.0;
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    note("idle window ends");
    program_case(CASE_SECOND);
    $display("FIGURE load_start_ns %0.1f", $realtime);
    start_now(CASE_SECOND);
    finish_round(1'b1, 1'b0);
    $display("FIGURE load_end_ns %0.1f", $realtime);
    wait_frame(20000);
  endtask

  task automatic check_cfg_period(input real core_ns);
    real edge_time;
    @(posedge cfg_clk);
    edge_time = $realtime;
    @(posedge cfg_clk);
    if ($realtime - edge_time < 1.98 * core_ns || $realtime - edge_time > 2.02 * core_ns) begin
      fail($sformatf("cfg_clk period %0.3f ns, expected %0.3f", $realtime - edge_time, 2.0 * core_ns));
    end
  endtask

  // Switch the rate and read STATUS a given number of cfg_clk cycles after the write begins
  task automatic probe_switch(input logic to_b, input int lag);
    logic [1:0] write_response;
    logic [31:0] status;
    logic [31:0] settled;
    real read_time;
    old_cfg_period = 2.0 * (to_b ? period_pll_a : PERIOD_PLL_B);
    root_switch_time = 0.0;
    root_watch = 1'b1;
    set_rate_b = to_b;
    fork
      axi_write(REG_CTRL, {30'h0, to_b, 1'b0}, 4'hF, write_response);
      begin
        repeat (lag) @(posedge cfg_clk);
        reg_read(REG_STATUS, status);
        read_time = last_ar_accept_time;
      end
    join
    if (write_response !== RESP_OKAY) fail($sformatf("switch to %s answered %b", to_b ? "B" : "A", write_response));
    wait_status(ST_RATE_ACTIVE, to_b, 50, "RATE_ACTIVE", settled);
    root_watch = 1'b0;
    rate_b_bench = to_b;
    if (root_switch_time == 0.0) begin
      fail($sformatf("switch to %s: cfg_clk kept the period of the old source", to_b ? "B" : "A"));
    end else if (read_time < root_switch_time && status[ST_RATE_ACTIVE] !== !to_b) begin
      fail($sformatf("switch to %s: STATUS %h read %0.3f ns before the core root left the old source",
                     to_b ? "B" : "A", status, root_switch_time - read_time));
    end
  endtask

  // Rate switch to B, a round in B, refused switches, and the way back to A
  task automatic test_mode_b();
    logic [31:0] status;
    logic [31:0] irq_bits;
    check_cfg_period(period_pll_a);

    // Switch to B while idle
    note("switching to mode B");
    set_rate_b = 1'b1;
    reg_write(REG_CTRL, 32'h2);
    wait_status(ST_RATE_ACTIVE, 1'b1, 50, "RATE_ACTIVE", status);
    rate_b_bench = 1'b1;
    expect_read(REG_CTRL, 32'h2, "CTRL in mode B");
    expect_read(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after an accepted switch");
    check_cfg_period(PERIOD_PLL_B);

    // Read STATUS at each cfg_clk edge after a switch, which must show the old mode while the old source runs
    note("STATUS polled through switches to A and back to B");
    axi_random_order = 1'b0;
    for (int lag = 0; lag < probe_lags; lag++) begin
      probe_switch(1'b0, lag);
      probe_switch(1'b1, lag);
    end
    axi_random_order = 1'b1;
    expect_read(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after the polled switches");
    check_cfg_period(PERIOD_PLL_B);

    // Run a round in B and try to switch back while it runs
    program_case(CASE_SECOND);
    start_now(CASE_SECOND);
    while (expect_turn < 2) @(posedge fe_clk);
    note("switch back to A while busy");
    reg_write(REG_CTRL, 32'h0);
    wait_irq(100, "REFUSED", irq_bits);
    if (irq_bits !== IRQ_REFUSED) fail($sformatf("IRQ_STATUS %h after a switch while busy, expected REFUSED",
                                                 irq_bits));
    clear_irq(IRQ_REFUSED);
    expect_read(REG_CTRL, 32'h2, "CTRL after a refused switch");
    reg_read(REG_STATUS, status);
    if (status[ST_RATE_ACTIVE] !== 1'b1 || status[ST_BUSY] !== 1'b1) begin
      fail($sformatf("STATUS %h after a refused switch, expected BUSY and RATE_ACTIVE", status));
    end
    note("START while busy");
    reg_write(REG_CTRL, 32'h3);
    wait_irq(100, "REFUSED", irq_bits);
    if (irq_bits !== IRQ_REFUSED) fail($sformatf("IRQ_STATUS %h after START while busy, expected REFUSED",
                                                 irq_bits));
    clear_irq(IRQ_REFUSED);
    finish_round(1'b1, 1'b1);

    // Switch back to A with START in the same write: the rate wins and the start is refused
    note("switch back to A with START in the same write");
    set_rate_b = 1'b0;
    reg_write(REG_CTRL, 32'h1);
    wait_status(ST_RATE_ACTIVE, 1'b0, 50, "RATE_ACTIVE", status);
    rate_b_bench = 1'b0;
    reg_read(REG_IRQ_STATUS, irq_bits);
    if (irq_bits !== IRQ_REFUSED) fail($sformatf("IRQ_STATUS %h after START with a switch, expected REFUSED",
                                                 irq_bits));
    clear_irq(irq_bits);
    reg_read(REG_STATUS, status);
    if (status[ST_BUSY] !== 1'b0 || status[ST_START_PENDING] !== 1'b0) begin
      fail($sformatf("STATUS %h after a refused START, expected idle", status));
    end
    expect_read(REG_CTRL, 32'h0, "CTRL back in mode A");
    check_cfg_period(period_pll_a);
    repeat (200) @(posedge fe_clk);

    // Run a round in A after the switch
    run_round(CASE_NOMINAL, 1'b1);
  endtask

  // Wait until the windows of one turn are open and a receiver has some samples
  task automatic wait_capture(input int turn, input int samples);
    int watch;
    int waited;
    watch = turn == 0 ? 1 : 0;
    waited = 0;
    while (!(tx_current == turn && turn_opened && fe_count[watch] >= samples)) begin
      @(posedge fe_clk);
      waited++;
      if (waited > 40000) begin
        fail($sformatf("turn %0d never reached %0d samples", turn, samples));
        stop_run();
      end
    end
  endtask

  // Wait until the captures of one turn have ended, then some sample cycles more
  task automatic wait_after_capture(input int turn, input int cycles);
    int waited;
    waited = 0;
    while (expect_turn <= turn) begin
      @(posedge fe_clk);
      waited++;
      if (waited > 40000) begin
        fail($sformatf("turn %0d never ended", turn));
        stop_run();
      end
    end
    repeat (cycles) @(posedge fe_clk);
  endtask

  // Reset values, read-back of every RW register, byte strobes and unmapped addresses
  task automatic check_registers();
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [11:0] unmapped [10];
    int unmapped_count;
    logic [31:0] patterns [3];

    note("register reset values");
    expect_read(REG_CTRL, 32'h0, "CTRL reset value");
    expect_read(REG_STATUS, 32'h2, "STATUS after reset");
    expect_read(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS reset value");
    expect_read(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
    expect_read(REG_GUARD, 32'd32, "GUARD reset value");
    expect_read(REG_TIMEOUT, 32'd1024, "TIMEOUT reset value");
    expect_read(REG_PILOT, 32'h0401, "PILOT reset value");
    expect_read(REG_ROUNDS, 32'h0, "ROUNDS reset value");
    for (int p = 0; p < panel_count; p++) expect_read(REG_TURNAROUND + 12'(4 * p), 32'd16, "TURNAROUND reset value");
    check_results_zero();

    note("register read-back");
    patterns = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    for (int i = 0; i < field_count; i++) begin
      reg_write(REG_IRQ_ENABLE, patterns[i]);
      expect_read(REG_IRQ_ENABLE, patterns[i] & 32'h1F, "IRQ_ENABLE read-back");
      reg_write(REG_GUARD, patterns[i]);
      expect_read(REG_GUARD, patterns[i] & 32'hFF, "GUARD read-back");
      reg_write(REG_TIMEOUT, patterns[i]);
      expect_read(REG_TIMEOUT, patterns[i] & 32'hFFFF, "TIMEOUT read-back");
      reg_write(REG_PILOT, patterns[i]);
      expect_read(REG_PILOT, patterns[i] & 32'h7F7F, "PILOT read-back");
      for (int p = 0; p < panel_count; p++) begin
        reg_write(REG_TURNAROUND + 12'(4 * p), patterns[i] ^ 32'(p));
        expect_read(REG_TURNAROUND + 12'(4 * p), (patterns[i] ^ 32'(p)) & 32'hFF, "TURNAROUND read-back");
      end
    end
    reg_write(REG_CTRL, 32'h0);
    expect_read(REG_CTRL, 32'h0, "CTRL read-back");
    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    expect_read(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after writing ones while clear");

    note("byte strobes");
    reg_write(REG_TIMEOUT, 32'h0);
    reg_write_strobe(REG_TIMEOUT, 32'hFFFF_1234, 4'b0011);
    expect_read(REG_TIMEOUT, 32'h1234, "TIMEOUT after a two-byte write");
    reg_write_strobe(REG_TIMEOUT, 32'hFFFF_56FF, 4'b0010);
    expect_read(REG_TIMEOUT, 32'h5634, "TIMEOUT after a write of byte 1");
    reg_write_strobe(REG_TIMEOUT, 32'hFFFF_FFFF, 4'b0000);
    expect_read(REG_TIMEOUT, 32'h5634, "TIMEOUT after a write with no strobe");
    reg_write(REG_PILOT, 32'h0401);
    reg_write_strobe(REG_PILOT, 32'h0000_0955, 4'b0010);
    expect_read(REG_PILOT, 32'h0901, "PILOT after a write of byte 1");

    note("read and write of one register together");
    axi_random_order = 1'b0;
    reg_write(REG_GUARD, 32'd32);
    fork
      axi_write(REG_GUARD, 32'h55, 4'hF, write_response);
      axi_read(REG_GUARD, data, read_response);
    join
    if (write_response !== RESP_OKAY || read_response !== RESP_OKAY) begin
      fail($sformatf("GUARD write and read together answered %b and %b", write_response, read_response));
    end else if (last_ar_accept_time <= last_w_accept_time && data !== 32'd32) begin
      fail($sformatf("read of GUARD with a write in the same cycle gave %h, expected the old value 20", data));
    end else if (last_ar_accept_time > last_w_accept_time + 3.0 * period_pll_a && data !== 32'h55) begin
      fail($sformatf("read of GUARD after a write gave %h, expected 55", data));
    end
    expect_read(REG_GUARD, 32'h55, "GUARD after the write");
    axi_random_order = 1'b1;

    note("unmapped addresses");
    reset_settings();
    write_settings();
    reg_write(REG_IRQ_ENABLE, 32'h0);
    unmapped = '{12'h040, 12'h0FC, 12'h10C, 12'h17C, 12'h180, 12'h400, 12'hFFC, 12'h001, 12'h012, 12'h10B};
    unmapped_count = 10;
    for (int i = 0; i < unmapped_count; i++) begin
      axi_read(unmapped[i], data, read_response);
      if (read_response !== RESP_SLVERR) fail($sformatf("read of unmapped %h answered %b", unmapped[i],
                                                        read_response));
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, write_response);
      if (write_response !== RESP_SLVERR) fail($sformatf("write to unmapped %h answered %b", unmapped[i],
                                                         write_response));
    end
    expect_read(REG_CTRL, 32'h0, "CTRL after unmapped writes");
    expect_read(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after unmapped writes");
    expect_read(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after unmapped writes");
    expect_read(REG_GUARD, 32'd32, "GUARD after unmapped writes");
    expect_read(REG_TIMEOUT, 32'd1024, "TIMEOUT after unmapped writes");
    expect_read(REG_PILOT, 32'h0401, "PILOT after unmapped writes");
    for (int p = 0; p < panel_count; p++) expect_read(REG_TURNAROUND + 12'(4 * p), 32'd16, "TURNAROUND after unmapped writes");
    expect_read(REG_STATUS, 32'h2, "STATUS after unmapped writes");

    note("writes to read-only registers");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_ROUNDS, 32'hFFFF_FFFF);
    for (int p = 0; p < panel_count; p++) begin
      for (int field = 0; field < field_count; field++) reg_write(REG_RESULTS + 12'(16 * p + 4 * field), 32'hFFFF_FFFF);
    end
    expect_read(REG_STATUS, 32'h2, "STATUS after a write to it");
    expect_read(REG_ROUNDS, 32'h0, "ROUNDS after a write to it");
    check_results_zero();
  endtask

  // Pulse rst_smp_n during a round and write START while the core sees it
  task automatic pulse_with_start(input int index, input string what);
    logic [31:0] status;
    logic [31:0] irq_bits;
    bit in_reset;
    in_reset = 1'b0;
    fork
      pulse_rst_smp();
      begin
        for (int i = 0; i < 6; i++) begin
          reg_read(REG_STATUS, status);
          if (status[ST_SMP_RESET] === 1'b1 && status[ST_BUSY] === 1'b0) break;
        end
        if (status[ST_SMP_RESET] !== 1'b1 || status[ST_BUSY] !== 1'b0) begin
          fail($sformatf("%s: STATUS %h during rst_smp_n, expected SMP_RESET and BUSY 0", what, status));
        end
        disarm_round();
        arm_round(index);
        note($sformatf("%s: START during rst_smp_n", what));
        reg_write(REG_CTRL, 32'h1);
        in_reset = rst_smp_n === 1'b0;
        start_rate_b = rate_b_bench;
        start_edges = rate_b_bench ? last_b_edges_b : last_b_edges_a;
        repeat (4) @(posedge cfg_clk);
        if (rst_smp_n === 1'b0) begin
          reg_read(REG_STATUS, status);
          if (rst_smp_n === 1'b0 && (status[ST_START_PENDING] !== 1'b1 || status[ST_BUSY] !== 1'b0)) begin
            fail($sformatf("%s: STATUS %h after START during rst_smp_n, expected START_PENDING", what,
                           status));
          end
        end
      end
    join
    if (!in_reset) fail($sformatf("%s: the START write was answered only after rst_smp_n ended", what));
    wait_irq(1000, "ABORT_SMP_RESET", irq_bits);
    if (irq_bits !== IRQ_ABORT_SMP) fail($sformatf("%s: IRQ_STATUS %h, expected ABORT_SMP_RESET", what, irq_bits));
    clear_irq(irq_bits);
    finish_round(1'b0, 1'b1);
  endtask

  // Sample resets in mid-capture and mid-correlation, then rst_n in mid-round
  task automatic test_resets();
    logic [31:0] status;
    logic [1:0] write_response;
    logic [1:0] read_response;
    real reset_length;

    check_registers();
    enable_irqs();

    note("rst_smp_n in mid-capture");
    program_case(CASE_NOMINAL);
    start_now(CASE_NOMINAL);
    wait_capture(2, 60);
    pulse_rst_smp();
    expect_abort(IRQ_ABORT_SMP, "rst_smp_n in mid-capture");
    check_results_zero();
    run_round(CASE_SECOND, 1'b1);

    note("rst_smp_n in mid-correlation, START during it");
    program_case(CASE_NOMINAL);
    start_now(CASE_NOMINAL);
    wait_after_capture(0, 400);
    pulse_with_start(CASE_NOMINAL, "rst_smp_n in mid-correlation");

    note("rst_smp_n in mid-capture, START during it");
    program_case(CASE_SECOND);
    start_now(CASE_SECOND);
    wait_capture(3, 90);
    pulse_with_start(CASE_SECOND, "rst_smp_n in mid-capture");

    note("rst_smp_n in mid-correlation");
    program_case(CASE_NOMINAL);
    start_now(CASE_NOMINAL);
    wait_after_capture(1, 300);
    pulse_rst_smp();
    expect_abort(IRQ_ABORT_SMP, "rst_smp_n in mid-correlation");
    check_results(CASE_SECOND);
    run_round(CASE_NOMINAL, 1'b1);

    // Reset the block in mid-round, with START and a STATUS read in the first cfg_clk cycle
    program_case(CASE_SECOND);
    start_now(CASE_SECOND);
    repeat (random_range(rng_main, 2000, 25000)) @(posedge core_clk);
    #(random_range(rng_main, 0, 999) * 0.001);
    reset_length = RESET_CYCLES * PERIOD_SMP_A;
    note($sformatf("rst_n for %0.3f ns in mid-round", reset_length));
    pulse_rst_n(reset_length);
    arm_round(CASE_NOMINAL);
    fork
      axi_write(REG_CTRL, 32'h1, 4'hF, write_response);
      axi_read(REG_STATUS, status, read_response);
    join
    start_rate_b = 1'b0;
    start_edges = last_b_edges_a;
    if (write_response !== RESP_OKAY || read_response !== RESP_OKAY) begin
      fail($sformatf("first accesses after rst_n answered %b and %b", write_response, read_response));
    end
    note($sformatf("STATUS %h in the first access after rst_n", status));
    if (status[ST_TABLE_READY] !== 1'b0) fail($sformatf("STATUS %h right after rst_n, expected TABLE_READY 0",
                                                        status));
    if (status[ST_BUSY] !== 1'b0 || status[ST_RATE_ACTIVE] !== 1'b0 || status[15:8] !== 8'h0) begin
      fail($sformatf("STATUS %h right after rst_n", status));
    end
    reg_write(REG_CTRL, 32'h2);
    reg_read(REG_STATUS, status);
    if (status[ST_START_PENDING] !== 1'b1 && status[ST_BUSY] !== 1'b1) begin
      fail($sformatf("STATUS %h after START in the first cycle, expected START_PENDING or BUSY", status));
    end
    expect_read(REG_CTRL, 32'h0, "CTRL after a switch while a start is pending");
    expect_read(REG_IRQ_STATUS, IRQ_REFUSED, "IRQ_STATUS after a switch while a start is pending");
    reg_write(REG_IRQ_STATUS, IRQ_REFUSED);
    reg_write(REG_CTRL, 32'h1);
    expect_read(REG_IRQ_STATUS, IRQ_REFUSED, "IRQ_STATUS after a second START while one is pending");
    reg_write(REG_IRQ_STATUS, IRQ_REFUSED);
    wait_status(ST_TABLE_READY, 1'b1, 200, "TABLE_READY", status);
    expect_read(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after rst_n");
    expect_read(REG_ROUNDS, 32'h0, "ROUNDS after rst_n");
    check_results_zero();
    reg_read(REG_STATUS, status);
    if (status[ST_BUSY] !== 1'b1) fail($sformatf("STATUS %h once the table is ready, expected BUSY", status));
    enable_irqs();
    finish_round(1'b0, 1'b1);
  endtask

  // A capture timeout, interrupt and W1C behaviour, then a good round without reset
  task automatic test_timeout();
    logic [31:0] status;
    logic [31:0] irq_bits;
    longint first_cycles;
    longint abort_delay;
    longint rises;
    longint aim;
    int miss;
    bit hit;
    run_round(CASE_NOMINAL, 1'b1);
    first_cycles = last_round_cycles;

    note("panel 5 sends 100 samples in turn 0");
    set_timeout = 16'd300;
    reg_write(REG_TIMEOUT, 32'd300);
    fe_stop_turn = 0;
    fe_stop_after[5] = 100;
    timeout_expected = 1'b1;
    start_now(CASE_NOMINAL);
    wait_irq(20000, "ABORT_TIMEOUT", irq_bits);
    abort_delay = irq_rise_cycle - start_cycle;
    if (irq_bits !== IRQ_ABORT_TIMEOUT) fail($sformatf("IRQ_STATUS %h, expected ABORT_TIMEOUT", irq_bits));
    if (fe_tx_en !== 8'h0 || fe_rx_win !== 8'h0) begin
      fail($sformatf("fe_tx_en %b fe_rx_win %b after the timeout, expected 0", fe_tx_en, fe_rx_win));
    end
    reg_read(REG_STATUS, status);
    if (status[15:8] !== 8'h20) fail($sformatf("LATE_PANELS %h, expected 20", status[15:8]));
    if (status[ST_BUSY] !== 1'b0) fail($sformatf("STATUS %h after the timeout, expected BUSY 0", status));

    note("interrupt enable and W1C");
    reg_write(REG_IRQ_STATUS, 32'h0);
    expect_read(REG_IRQ_STATUS, IRQ_ABORT_TIMEOUT, "IRQ_STATUS after writing 0");
    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFD);
    expect_read(REG_IRQ_STATUS, IRQ_ABORT_TIMEOUT, "IRQ_STATUS after writing 1 to the other bits");
    reg_write_strobe(REG_IRQ_STATUS, 32'hFFFF_FFFF, 4'b0000);
    expect_read(REG_IRQ_STATUS, IRQ_ABORT_TIMEOUT, "IRQ_STATUS after a write with no strobe");
    if (cfg_irq !== 1'b1) fail("cfg_irq low with ABORT_TIMEOUT set and enabled");
    set_irq_enable = 5'h1D;
    reg_write(REG_IRQ_ENABLE, 32'h1D);
    repeat (2) @(posedge cfg_clk);
    if (cfg_irq !== 1'b0) fail("cfg_irq high with ABORT_TIMEOUT masked");
    set_irq_enable = 5'h1F;
    reg_write(REG_IRQ_ENABLE, 32'h1F);
    repeat (2) @(posedge cfg_clk);
    if (cfg_irq !== 1'b1) fail("cfg_irq low with ABORT_TIMEOUT enabled again");
    clear_irq(IRQ_ABORT_TIMEOUT);
    disarm_round();

    // Aim one clear of ABORT_TIMEOUT at the cycle of its event, moving the aim by the miss of each trial
    note("W1C of ABORT_TIMEOUT in the cycle of its event");
    axi_random_order = 1'b0;
    aim = abort_delay - 2;
    hit = 1'b0;
    for (int trial = 0; trial < 8 && !hit; trial++) begin
      rises = irq_rises;
      start_write(CASE_NOMINAL);
      while (cfg_cycles < start_cycle + aim) @(posedge cfg_clk);
      reg_write(REG_IRQ_STATUS, IRQ_ABORT_TIMEOUT);
      repeat (20) @(posedge cfg_clk);
      reg_read(REG_IRQ_STATUS, irq_bits);
      if (fe_tx_en !== 8'h0 || fe_rx_win !== 8'h0) fail($sformatf("W1C trial %0d: no timeout", trial));
      if (irq_rises == rises) begin
        if (irq_bits !== IRQ_ABORT_TIMEOUT) fail($sformatf("W1C trial %0d: ABORT_TIMEOUT lost, IRQ_STATUS %h", trial,
                                                           irq_bits));
        aim++;
      end else begin
        miss = $rtoi($floor((last_w_accept_time - irq_rise_time) / (2.0 * period_pll_a) + 1.5));
        note($sformatf("W1C trial %0d: clear %0d cycles after the event, ABORT_TIMEOUT %s", trial, miss,
                       irq_bits[1] ? "kept" : "cleared"));
        if (miss <= 0 && irq_bits !== IRQ_ABORT_TIMEOUT) begin
          fail($sformatf("W1C trial %0d: a clear %0d cycles after the event left IRQ_STATUS %h", trial, miss,
                         irq_bits));
        end
        hit = miss == 0;
        aim -= miss;
      end
      if (irq_bits != 0) clear_irq(irq_bits);
      disarm_round();
    end
    if (!hit) fail("no clear of ABORT_TIMEOUT fell in the cycle of its event in 8 trials");
    axi_random_order = 1'b1;
    fe_stop_turn = -1;
    timeout_expected = 1'b0;
    check_results(CASE_NOMINAL);
    expect_read(REG_ROUNDS, 32'h1, "ROUNDS after an aborted round");

    note("good round after the timeout, a second START at once, settings changed while it runs");
    program_case(CASE_SECOND);
    if (bad) begin
      note("+bad: GUARD 64 written before the START");
      set_guard = 8'd64;
      reg_write(REG_GUARD, 32'd64);
    end
    start_write(CASE_SECOND);

    // Write GUARD right behind the START, before the start has reached the correlator and the scheduler, which
    // must both keep the guard of the START
    if (!bad) begin
      set_guard = 8'd64;
      reg_write(REG_GUARD, 32'd64);
      note($sformatf("GUARD 64 written %0d cfg_clk cycles after the START", last_b_cycle - start_cycle));
    end
    reg_write(REG_CTRL, 32'h1);
    wait_irq(100, "REFUSED", irq_bits);
    if (irq_bits !== IRQ_REFUSED) fail($sformatf("IRQ_STATUS %h after a second START at once, expected REFUSED",
                                                 irq_bits));
    clear_irq(irq_bits);
    while (expect_turn < 1) @(posedge fe_clk);
    set_guard = 8'd4;
    set_timeout = 16'd2000;
    set_pilot = 15'h0205;
    for (int p = 0; p < panel_count; p++) set_turnaround[p] = 8'(4 - p % 3);
    write_settings();
    finish_round(1'b1, 1'b1);

    // A guard of 64 taken by the scheduler adds 72 core cycles to turn 0, and a guard of 4 taken by the correlator
    // sends later prepare events and stretches the round.
    if (last_round_cycles > first_cycles + 16 || last_round_cycles + 16 < first_cycles) begin
      fail($sformatf("round with settings written during it took %0d core cycles, the same settings before %0d",
                     last_round_cycles, first_cycles));
    end
    reg_read(REG_STATUS, status);
    if (status[15:8] !== 8'h20) fail($sformatf("LATE_PANELS %h after a good round, expected 20", status[15:8]));
    expect_read(REG_GUARD, 32'd4, "GUARD written during the round");

    // Reset the idle block: registers return to their reset values and no round starts on its own
    note("rst_n while idle");
    pulse_rst_n(RESET_CYCLES * PERIOD_SMP_A);
    wait_status(ST_TABLE_READY, 1'b1, 200, "TABLE_READY", status);
    repeat (3000) @(posedge core_clk);
    expect_read(REG_STATUS, 32'h2, "STATUS after rst_n while idle");
    expect_read(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after rst_n");
    expect_read(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after rst_n");
    expect_read(REG_GUARD, 32'd32, "GUARD after rst_n");
    expect_read(REG_TIMEOUT, 32'd1024, "TIMEOUT after rst_n");
    expect_read(REG_PILOT, 32'h0401, "PILOT after rst_n");
    expect_read(REG_ROUNDS, 32'h0, "ROUNDS after rst_n");
    for (int p = 0; p < panel_count; p++) expect_read(REG_TURNAROUND + 12'(4 * p), 32'd16, "TURNAROUND after rst_n");
    check_results_zero();

    // Reset the idle block after one start, so that the start toggle was odd before the reset
    note("rst_n while idle after an odd number of starts");
    enable_irqs();
    start_now(CASE_NOMINAL);
    pulse_rst_smp();
    expect_abort(IRQ_ABORT_SMP, "rst_smp_n in turn 0");
    pulse_rst_n(RESET_CYCLES * PERIOD_SMP_A);
    rises = tx_rise_total;
    wait_status(ST_TABLE_READY, 1'b1, 200, "TABLE_READY", status);
    repeat (3000) @(posedge core_clk);
    expect_read(REG_STATUS, 32'h2, "STATUS after rst_n with an odd start count");
    expect_read(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after rst_n with an odd start count");
    if (tx_rise_total != rises) fail("fe_tx_en rose after rst_n with no START written");

    // Check that the next START still begins a round
    enable_irqs();
    start_now(CASE_NOMINAL);
    while (tx_rise_total == rises) @(posedge fe_clk);
    pulse_rst_smp();
    expect_abort(IRQ_ABORT_SMP, "rst_smp_n after the first turn began");

    // Sample reset right after a capture timeout, in mode A and then in mode B
    if (bad) note("+bad: every rst_smp_n after a timeout falls one sample cycle earlier");
    note("rst_smp_n 0 to 8 sample cycles after a timeout in turn 2, mode A");
    sweep_reset_after_timeout(CASE_NOMINAL);
    note("switching to mode B");
    set_rate_b = 1'b1;
    reg_write(REG_CTRL, 32'h2);
    wait_status(ST_RATE_ACTIVE, 1'b1, 50, "RATE_ACTIVE", status);
    rate_b_bench = 1'b1;
    note("rst_smp_n 0 to 8 sample cycles after a timeout in turn 2, mode B");
    sweep_reset_after_timeout(CASE_SECOND);
  endtask

  // Time out turn 0 on panel 3, so that a LATE_PANELS kept through the next case reads 08
  task automatic time_out_panel3(input string what);
    logic [31:0] status;
    fe_stop_turn = 0;
    fe_stop_after[3] = 50;
    fe_stop_after[5] = 128;
    start_now(CASE_NOMINAL);
    expect_abort(IRQ_ABORT_TIMEOUT, what);
    reg_read(REG_STATUS, status);
    if (status[15:8] !== 8'h08) fail($sformatf("%s: LATE_PANELS %h, expected 08", what, status[15:8]));
    fe_stop_after[3] = 128;
  endtask

  // Pulse rst_smp_n a number of sample cycles after a capture timeout has closed the windows of turn 2
  task automatic reset_after_timeout(input int lag);
    string what;
    logic [31:0] irq_bits;
    logic [31:0] status;
    longint close_edge;
    longint fall_edge;
    what = $sformatf("mode %s, rst_smp_n %0d sample cycles after the timeout", rate_b_bench ? "B" : "A", lag);
    time_out_panel3($sformatf("mode %s, panel 3 late in turn 0", rate_b_bench ? "B" : "A"));

    // Clear IRQ_STATUS and stop panel 5 after 50 samples in turn 2
    clear_irq(IRQ_ALL);
    fe_stop_turn = 2;
    fe_stop_after[5] = 50;
    start_now(CASE_NOMINAL);
    wait_capture(2, 1);

    // The windows close on sample edge TIMEOUT + 1 after the strobe, which the bench counts one edge late
    close_edge = strobe_cycle + longint'(round_timeout);
    fall_edge = close_edge + longint'(lag) - (bad ? 1 : 0);
    while (smp_cycle < fall_edge) begin
      @(posedge fe_clk);
      #(DRIVE_DELAY);
      if (smp_cycle == close_edge - 1 && (fe_rx_win !== 8'h20 || fe_tx_en !== 8'h04)) begin
        fail($sformatf("%s: fe_tx_en %b fe_rx_win %b one sample edge before the timeout, expected %b %b", what,
                       fe_tx_en, fe_rx_win, 8'h04, 8'h20));
      end
      if (smp_cycle == close_edge && (fe_rx_win !== 8'h0 || fe_tx_en !== 8'h0)) begin
        fail($sformatf("%s: fe_tx_en %b fe_rx_win %b after sample edge %0d from the strobe, expected 0", what,
                       fe_tx_en, fe_rx_win, round_timeout + 1));
      end
    end
    pulse_rst_smp();

    // Read the outcome once the round has ended
    wait_status(ST_BUSY, 1'b0, 50, "BUSY", status);
    reg_read(REG_IRQ_STATUS, irq_bits);
    reg_read(REG_STATUS, status);
    note($sformatf("%s: IRQ_STATUS %h, LATE_PANELS %h", what, irq_bits, status[15:8]));
    if (irq_bits !== IRQ_ABORT_TIMEOUT) begin
      fail($sformatf("%s: IRQ_STATUS %h, expected ABORT_TIMEOUT alone (%h)", what, irq_bits, IRQ_ABORT_TIMEOUT));
    end
    if (status[15:8] !== 8'h20) fail($sformatf("%s: LATE_PANELS %h, expected 20", what, status[15:8]));
    disarm_round();
    if (irq_bits != 0) clear_irq(irq_bits);
    wait_status(ST_SMP_RESET, 1'b0, 50, "SMP_RESET", status);
  endtask

  // Sweep the reset over every lag in the current mode, then check a full round of one case
  task automatic sweep_reset_after_timeout(input int index);
    set_timeout = 16'd200;
    reg_write(REG_TIMEOUT, 32'd200);
    timeout_expected = 1'b1;
    for (int lag = 0; lag < reset_lags; lag++) reset_after_timeout(lag);
    timeout_expected = 1'b0;
    fe_stop_turn = -1;
    fe_stop_after[5] = 128;
    run_round(index, 1'b0);
  endtask

  // Valid gaps, a late first sample, long holes, and junk outside the windows
  task automatic test_gaps();
    fe_junk = 1'b1;
    fe_gap_percent[6] = 25;
    fe_gap_percent[4] = 10;
    fe_first_delay[4] = 40;
    fe_first_delay[1] = 150;
    fe_hole_at[7] = 64;
    fe_hole_length[7] = 200;
    note("gaps on panels 4 and 6, first sample of panel 1 150 cycles late, a hole in panel 7");
    run_round(CASE_SECOND, 1'b0);
    clear_front_end();
    fe_first_delay[0] = 300;
    fe_first_delay[2] = 300;
    fe_first_delay[5] = 20;
    fe_gap_percent[5] = 50;
    note("every first-pass panel 300 cycles late, gaps on panel 5");
    run_round(CASE_NOMINAL, 1'b0);
    clear_front_end();

    // Hold the second-pass panels after 0 to 3 samples until the second pass must wait on them
    // The first pass ends about 1,000 sample cycles after the strobe, so the holes outlast it.
    fe_hole_at[4] = 2;
    fe_hole_length[4] = 1150;
    fe_hole_at[5] = 1;
    fe_hole_length[5] = 1250;
    fe_gap_percent[5] = 30;
    fe_first_delay[6] = 1200;
    fe_gap_percent[6] = 20;
    fe_hole_at[7] = 3;
    fe_hole_length[7] = 1200;
    note("panels 4 to 7 held after 2, 1, 0 and 3 samples past the first pass, TIMEOUT 3000");
    program_case(CASE_SECOND);
    set_timeout = 16'd3000;
    reg_write(REG_TIMEOUT, 32'd3000);
    start_now(CASE_SECOND);
    finish_round(1'b0, 1'b1);
    clear_front_end();
  endtask

  // A stalled frame, refused requests while it is sent, and a start right after coef_last
  task automatic test_backpressure();
    logic [31:0] status;
    logic [31:0] irq_bits;
    ready_mode = READY_LOW;
    program_case(CASE_NOMINAL);
    start_now(CASE_NOMINAL);
    finish_round(1'b1, 1'b0);
    repeat (300) @(posedge core_clk);
    if (frame_words != 0 || coef_valid !== 1'b1) begin
      fail($sformatf("with coef_ready low: %0d words sent, coef_valid %b", frame_words, coef_valid));
    end
    reg_read(REG_STATUS, status);
    if (status[ST_STREAM_BUSY] !== 1'b1 || status[ST_BUSY] !== 1'b0) begin
      fail($sformatf("STATUS %h with the frame stalled, expected STREAM_BUSY and not BUSY", status));
    end

    note("START and a rate switch while the frame is stalled");
    reg_write(REG_CTRL, 32'h1);
    wait_irq(100, "REFUSED", irq_bits);
    if (irq_bits !== IRQ_REFUSED) fail($sformatf("IRQ_STATUS %h after START while streaming", irq_bits));
    clear_irq(irq_bits);
    reg_write(REG_CTRL, 32'h2);
    wait_irq(100, "REFUSED", irq_bits);
    if (irq_bits !== IRQ_REFUSED) fail($sformatf("IRQ_STATUS %h after a switch while streaming", irq_bits));
    clear_irq(irq_bits);
    expect_read(REG_CTRL, 32'h0, "CTRL after a refused switch");
    reg_read(REG_STATUS, status);
    if (status[ST_BUSY] !== 1'b0 || status[ST_RATE_ACTIVE] !== 1'b0) begin
      fail($sformatf("STATUS %h after refused requests", status));
    end

    note("rst_smp_n while the frame is stalled");
    pulse_rst_smp();
    repeat (100) @(posedge cfg_clk);
    expect_read(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after rst_smp_n with a frame pending");
    repeat (1500) @(posedge core_clk);

    note("coef_ready toggling");
    ready_low_percent = 50;
    ready_mode = READY_RANDOM;
    while (frame_words < 90) @(posedge core_clk);
    ready_credit = 127 - frame_words;
    ready_mode = READY_CREDIT;
    while (frame_words < 127) @(posedge core_clk);
    repeat (40) @(posedge core_clk);
    note("START with the last word pending");
    reg_write(REG_CTRL, 32'h1);
    wait_irq(100, "REFUSED", irq_bits);
    if (irq_bits !== IRQ_REFUSED) fail($sformatf("IRQ_STATUS %h after START with one word left", irq_bits));
    clear_irq(irq_bits);
    program_case(CASE_SECOND);
    ready_mode = READY_HIGH;
    while (frame_armed) @(posedge cfg_clk);
    note("START right after coef_last");
    ready_low_percent = 30;
    ready_mode = READY_RANDOM;
    start_now(CASE_SECOND);
    finish_round(1'b1, 1'b1);
    ready_mode = READY_HIGH;
  endtask

  // One rst_smp_n pulse at a given offset from a START write, and the outcome it must have
  task automatic event_case(input int offset, input real fraction, input string what);
    logic [31:0] irq_bits;
    longint base;
    longint rises_after_reset;
    real fall_time;
    real rise_time;
    real response_time;
    int expected;

    @(posedge fe_clk);
    base = smp_cycle;
    fork
      begin
        if (offset > 0) while (smp_cycle < base + offset) @(posedge fe_clk);
        #(fraction * sample_period());
        fall_time = $realtime;
        pulse_rst_smp();
        rise_time = $realtime;
        rises_after_reset = tx_rise_total;
      end
      begin
        if (offset < 0) while (smp_cycle < base - offset) @(posedge fe_clk);
        arm_round(CASE_NOMINAL);
        reg_write(REG_CTRL, 32'h1);
        response_time = last_b_time;
        start_rate_b = rate_b_bench;
        start_edges = last_b_edges_a;
      end
    join

    // A start accepted before the reset is aborted; one written while the core sees it is held
    if (response_time < fall_time) expected = 1;
    else if (response_time > fall_time + 12.0 * core_period() && response_time < rise_time) expected = 2;
    else expected = 0;
    wait_irq(50000, what, irq_bits);
    if (irq_bits === IRQ_DONE) begin
      if (expected == 1) fail($sformatf("%s: START accepted %0.3f ns before rst_smp_n, but the round completed",
                                        what, fall_time - response_time));
      note($sformatf("%s: the held start ran", what));
      complete_round(1'b0, 1'b1);
    end else if (irq_bits === IRQ_ABORT_SMP) begin
      if (expected == 2) fail($sformatf("%s: START written %0.3f ns into rst_smp_n was aborted", what,
                                        response_time - fall_time));
      note($sformatf("%s: aborted", what));
      disarm_round();
      clear_irq(irq_bits);
      repeat (2 * int'(round_guard) + 40) @(posedge fe_clk);
      if (tx_rise_total != rises_after_reset) fail($sformatf("%s: fe_tx_en rose after the abort", what));
      expect_read(REG_STATUS, 32'h2, "STATUS after the abort");
    end else begin
      fail($sformatf("%s: IRQ_STATUS %h, expected DONE or ABORT_SMP_RESET", what, irq_bits));
      stop_run();
    end
  endtask

  // rst_smp_n stepped across the crossings of the start, prepare and release events
  task automatic test_events();
    longint base;
    longint start_offset;
    longint prepare_offset;
    longint round_length;

    note("calibration round");
    program_case(CASE_NOMINAL);
    @(posedge fe_clk);
    base = smp_cycle;
    start_now(CASE_NOMINAL);
    while (expect_turn < 2) @(posedge fe_clk);
    start_offset = tx_rise_cycle[0] - longint'(round_guard - round_turnaround[0]) - base;
    prepare_offset = tx_rise_cycle[1] - longint'(round_guard - round_turnaround[1]) - base;
    note($sformatf("start reaches the scheduler %0d and prepare %0d sample cycles after the write begins",
                   start_offset, prepare_offset));
    finish_round(1'b1, 1'b1);
    round_length = last_round_cycles;

    for (int k = -start_lead; k <= sweep_half; k++) begin
      event_case(int'(start_offset) + k, 0.29 * (k + 9) - $floor(0.29 * (k + 9)),
                 $sformatf("start event %0d", k));
    end
    for (int k = -sweep_half; k <= sweep_half; k++) begin
      event_case(int'(prepare_offset) + k, 0.37 * (k + 3) - $floor(0.37 * (k + 3)),
                 $sformatf("prepare event %0d", k));
    end
    for (int k = -release_half; k <= release_half; k++) begin
      event_case(int'(prepare_offset) + int'(round_guard) - 2 + k, 0.61 * (k + 1) - $floor(0.61 * (k + 1)),
                 $sformatf("release event %0d", k));
    end
    event_case(-RESET_CYCLES - 1, 0.5, "start just after rst_smp_n");
    event_case(-8, 0.2, "start during rst_smp_n");

    // Reset the sample domain in the solve tail, which must not abort the round
    note("rst_smp_n 400 core cycles before DONE is due");
    start_now(CASE_NOMINAL);
    while (edges_pll_a < start_edges + round_length - 400) @(posedge core_clk);
    pulse_rst_smp();
    finish_round(1'b1, 1'b1);
  endtask

  // Phases across the wrap, zero and tiny responses, and a weak panel
  task automatic test_wrap();
    run_round(CASE_WRAP, 1'b1);
    run_round(CASE_ZERO, 1'b1);
    run_round(CASE_WEAK, 1'b1);
  endtask

  // Set the largest GUARD, and every TURNAROUND equal to it
  task automatic write_longest_settings();
    set_guard = 8'd255;
    for (int p = 0; p < panel_count; p++) set_turnaround[p] = 8'd255;
    write_settings();
  endtask

  // Rounds at the largest GUARD and TURNAROUND in both modes, each with a full capture
  // With +bad every panel leaves half its sample cycles empty, which must take a round past the limit.
  task automatic test_longest();
    logic [31:0] status;
    if (bad) begin
      for (int j = 0; j < panel_count; j++) fe_gap_percent[j] = 50;
      note("+bad: every panel sends in half of its sample cycles");
    end

    note("mode A with GUARD 255 and TURNAROUND 255");
    program_case(CASE_NOMINAL);
    write_longest_settings();
    start_now(CASE_NOMINAL);
    finish_round(1'b1, 1'b1);

    note("switching to mode B");
    set_rate_b = 1'b1;
    reg_write(REG_CTRL, 32'h2);
    wait_status(ST_RATE_ACTIVE, 1'b1, 50, "RATE_ACTIVE", status);
    rate_b_bench = 1'b1;

    note("mode B with GUARD 255 and TURNAROUND 255");
    program_case(CASE_SECOND);
    write_longest_settings();
    start_now(CASE_SECOND);
    finish_round(1'b1, 1'b1);
  endtask

  // Hold the last sample of one panel in turn 7, one panel of a pass per round, and count the core edges from the
  // sample edge that writes it, which is the edge that changes the panel's Gray write count, to the first coefficient
  // word. That count ends the first-bin stall of its pass, and nothing after the count synchronizer waits on the
  // sample clock, so the number is exact in a simulation without delays and one less for a synchronizer stage fewer.
  // With +bad the bench takes its reference one sample edge early, which must show as another count.
  task automatic test_stalls();
    longint count;
    longint expected;
    real phase;
    int pass;
    int first;
    int last;
    pass = 0;
    void'($value$plusargs("pass=%d", pass));
    first = pass == 0 ? 0 : 4;
    last = pass == 0 ? 3 : 6;
    expected = pass == 0 ? STALL_EDGES_PASS0 : STALL_EDGES_PASS1;
    if (bad) note("+bad: the reference is taken one sample edge before the count changes");
    program_case(CASE_NOMINAL);
    set_timeout = 16'd3000;
    reg_write(REG_TIMEOUT, 32'd3000);
    fe_hold_turn = 7;
    for (int panel = first; panel <= last; panel++) begin
      fe_hold_panel = panel;
      fe_hold_cycles = 1200 + 7 * panel;
      hold_arrival = -1;
      hold_count_edge = -1;
      note($sformatf("last sample of panel %0d held for %0d sample cycles in turn 7", panel, fe_hold_cycles));
      start_now(CASE_NOMINAL);
      finish_round(1'b0, 1'b1);
      if (hold_arrival < 0 || hold_count_edge > smp_cycle) begin
        fail($sformatf("the held sample of panel %0d was never written", panel));
        stop_run();
      end

      // Refuse a core edge in the time step of the reference edge, where the count would depend on event order
      phase = (hold_count_time - 0.113) / period_pll_a;
      phase = phase - $floor(phase);
      if (phase < 0.002 || phase > 0.998) fail($sformatf("panel %0d: a core edge falls on the reference edge", panel));

      count = frame_start_edges - hold_count_edges;
      note($sformatf("panel %0d: first coefficient word %0d core edges after its write count changed, expected %0d",
                     panel, count, expected));
      if (count != expected) begin
        fail($sformatf("panel %0d: %0d core edges from its write count to the frame, expected %0d", panel, count,
                       expected));
      end
    end
    fe_hold_turn = -1;
  endtask

  // Abort a round by a capture timeout at eight TIMEOUT values, so that the abort toggle meets every phase of the
  // core clock and of cfg_clk, and check the core edge at which cfg_irq rises. cfg_irq moves only on cfg_clk edges,
  // so a synchronizer stage fewer shows only where the count is 4 and a stage more only where it is 3, and the run
  // fails unless it sees both. With +bad the bench takes the toggle one sample edge early.
  task automatic check_abort_latency();
    logic [31:0] irq_bits;
    longint count;
    longint expected;
    longint late;
    real phase;
    bit [3:0] phases_seen;
    bit [1:0] halves_seen;
    phases_seen = '0;
    halves_seen = '0;
    program_case(CASE_NOMINAL);
    fe_stop_turn = 0;
    fe_stop_after[5] = 100;
    timeout_expected = 1'b1;
    abort_watch = 1'b1;
    for (int step = 0; step < 8; step++) begin
      set_timeout = 16'(300 + step);
      reg_write(REG_TIMEOUT, 32'(set_timeout));
      abort_launch_edge = -1;
      abort_launch_edges = 0;
      start_now(CASE_NOMINAL);
      wait_irq(20000, "ABORT_TIMEOUT", irq_bits);
      if (irq_bits !== IRQ_ABORT_TIMEOUT) fail($sformatf("TIMEOUT %0d: IRQ_STATUS %h, expected ABORT_TIMEOUT",
                                                         set_timeout, irq_bits));
      if (abort_launch_edge < 0 || abort_launch_edges == 0) begin
        fail($sformatf("TIMEOUT %0d: no timed-out window seen before the interrupt", set_timeout));
        stop_run();
      end

      // Refuse a core edge in the time step of the abort toggle, where the count would depend on event order
      phase = (abort_launch_time - 0.113) / period_pll_a;
      phase = phase - $floor(phase);
      if (phase < 0.002 || phase > 0.998) fail($sformatf("TIMEOUT %0d: a core edge falls on the abort toggle",
                                                         set_timeout));

      // Add one core edge when the last synchronizer edge is not a cfg_clk edge
      late = (abort_launch_edges + ABORT_IRQ_EDGES - cfg_core_edge) % 2;
      if (late < 0) late += 2;
      expected = ABORT_IRQ_EDGES + late;
      count = irq_rise_edges_a - abort_launch_edges;
      phases_seen[abort_launch_edge % 4] = 1'b1;
      halves_seen[late] = 1'b1;
      note($sformatf("TIMEOUT %0d: window closed at sample edge %0d, cfg_irq %0d core edges after the abort toggle, expected %0d",
                     set_timeout, abort_window_cycle, count, expected));
      if (count != expected) begin
        fail($sformatf("TIMEOUT %0d: cfg_irq rose %0d core edges after the abort toggle, expected %0d", set_timeout,
                       count, expected));
      end
      disarm_round();
      clear_irq(irq_bits);
    end
    if (phases_seen != 4'hF || halves_seen != 2'b11) begin
      fail($sformatf("the aborts met sample phases %b and cfg_clk halves %b, expected all", phases_seen, halves_seen));
    end
    abort_watch = 1'b0;
    fe_stop_turn = -1;
    fe_stop_after[5] = 128;
    timeout_expected = 1'b0;
  endtask

  // Hold buffer 7's last sample in turn 6 and check the sample edge of fe_tx_en[7] in turn 7 against the core edge
  // that lies a fixed count after buffer 7's write count changed. The prepare toggle of turn 6 leaves the core on
  // that edge, and turn 7 then starts in the sample domain. The sample period is 9/4 core periods, so the holds give
  // four phases, and at GUARD 32 a synchronizer stage fewer moves fe_tx_en[7] in none of them. GUARD 31 shifts the
  // toggle by a quarter core period, where it does in some, so GUARD 31 takes all four holds and GUARD 32 two. With
  // +bad the reference is one sample edge early.
  task automatic check_buffer7_latency();
    longint count;
    longint expected;
    real phase;
    logic [7:0] guard;
    program_case(CASE_NOMINAL);
    set_timeout = 16'd3000;
    reg_write(REG_TIMEOUT, 32'd3000);
    fe_hold_turn = 6;
    fe_hold_panel = 7;
    for (int setting = 0; setting < 2; setting++) begin
      guard = setting == 0 ? 8'd31 : 8'd32;
      set_guard = guard;
      reg_write(REG_GUARD, {24'h0, guard});

      // Move the toggle by the change of the prepare offset, ceil((GUARD - 2) x 9/4) core cycles
      prepare_edges = PREPARE_EDGES_BUFFER7 + longint'((9 * 30 + 3) / 4) - longint'((9 * (int'(guard) - 2) + 3) / 4);
      expected = TURN7_SAMPLE_EDGES + longint'(guard) - 32;
      for (int step = 0; step < 4; step += setting + 1) begin
        fe_hold_cycles = 1200 + 7 * step;
        hold_arrival = -1;
        hold_count_edge = -1;
        mark_samples = -1;
        note($sformatf("GUARD %0d: last sample of buffer 7 held for %0d sample cycles in turn 6", guard,
                       fe_hold_cycles));
        start_now(CASE_NOMINAL);
        finish_round(1'b0, 1'b1);
        if (hold_arrival < 0 || hold_count_edge > smp_cycle || mark_samples < 0) begin
          fail("the held sample of buffer 7 was never written");
          stop_run();
        end

        // Refuse a core edge in the time step of the reference edge, or a sample edge in that of the marked edge
        phase = (hold_count_time - 0.113) / period_pll_a;
        phase = phase - $floor(phase);
        if (phase < 0.002 || phase > 0.998) fail("a core edge falls on the reference edge of buffer 7");
        phase = (mark_time - 0.229) / PERIOD_SMP_A;
        phase = phase - $floor(phase);
        if (phase < 0.002 || phase > 0.998) fail("a sample edge falls on the marked core edge of buffer 7");

        count = tx_rise_cycle[7] - mark_samples;
        note($sformatf("GUARD %0d hold %0d: fe_tx_en[7] seen %0d sample edges after core edge %0d from the write count, expected %0d (%0d core edges in all)",
                       guard, fe_hold_cycles, count, prepare_edges, expected, tx_edges_a[7] - hold_count_edges));
        if (count != expected) begin
          fail($sformatf("GUARD %0d hold %0d: fe_tx_en[7] seen %0d sample edges after the marked core edge, expected %0d",
                         guard, fe_hold_cycles, count, expected));
        end
      end
    end
    fe_hold_turn = -1;
    prepare_edges = PREPARE_EDGES_BUFFER7;
  endtask

  task automatic test_crossings();
    if (bad) note("+bad: both references are taken one sample edge early");
    check_abort_latency();
    check_buffer7_latency();
  endtask

  // Rounds until ROUNDS has passed 128, the two first cases in turn so that every result changes
  task automatic test_rounds();
    int total;
    int index;
    total = 130;
    void'($value$plusargs("rounds=%d", total));
    for (int round = 0; round < total; round++) begin
      index = (round % 2 == 0) ? CASE_NOMINAL : CASE_SECOND;
      program_case(index);
      start_now(index);
      finish_round(1'b0, 1'b1);
    end
    note($sformatf("%0d rounds, ROUNDS reads %0d", rounds_done, rounds_done % 256));
  endtask

  // Main

  int test_id = 0;
  bit test_done = 1'b0;

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    bad = $test$plusargs("bad");
    rng_main ^= 32'(seed) * 32'h9E37_79B9;
    rng_fe ^= 32'(seed) * 32'h85EB_CA6B;
    rng_ready ^= 32'(seed) * 32'hC2B2_AE35;
    if (rng_main == 0) rng_main = 1;
    if (rng_fe == 0) rng_fe = 1;
    if (rng_ready == 0) rng_ready = 1;
    note($sformatf("seed %0d", seed));
    initial_reset();
    if (test_name != "resets") enable_irqs();
    axi_random_order = 1'b1;
    case (test_name)
      "workload": test_id = 1;
      "mode_b": test_id = 2;
      "resets": test_id = 3;
      "timeout": test_id = 4;
      "gaps": test_id = 5;
      "wrap": test_id = 6;
      "backpressure": test_id = 7;
      "events": test_id = 8;
      "longest": test_id = 9;
      "stalls": test_id = 10;
      "rounds": test_id = 11;
      "crossings": test_id = 12;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        stop_run();
      end
    endcase
    wait (test_done);
    repeat (20) @(posedge cfg_clk);
    report_cfg_reset();

    // Repeat the longest round last, because the sign-off takes the last figure of each run
    if (longest_round > 0) begin
      note($sformatf("longest round of the run: %0d core cycles", longest_round));
      $display("FIGURE round_cycles %0d", longest_round);
    end
    finish_run();
  end

  // Each run is a process of its own, started by the main process
  initial begin : run_workload
    wait (test_id == 1);
    test_workload();
    test_done = 1'b1;
  end

  initial begin : run_mode_b
    wait (test_id == 2);
    test_mode_b();
    test_done = 1'b1;
  end

  initial begin : run_resets
    wait (test_id == 3);
    test_resets();
    test_done = 1'b1;
  end

  initial begin : run_timeout
    wait (test_id == 4);
    test_timeout();
    test_done = 1'b1;
  end

  initial begin : run_gaps
    wait (test_id == 5);
    test_gaps();
    test_done = 1'b1;
  end

  initial begin : run_wrap
    wait (test_id == 6);
    test_wrap();
    test_done = 1'b1;
  end

  initial begin : run_backpressure
    wait (test_id == 7);
    test_backpressure();
    test_done = 1'b1;
  end

  initial begin : run_events
    wait (test_id == 8);
    test_events();
    test_done = 1'b1;
  end

  initial begin : run_longest
    wait (test_id == 9);
    test_longest();
    test_done = 1'b1;
  end

  initial begin : run_stalls
    wait (test_id == 10);
    test_stalls();
    test_done = 1'b1;
  end

  initial begin : run_rounds
    wait (test_id == 11);
    test_rounds();
    test_done = 1'b1;
  end

  initial begin : run_crossings
    wait (test_id == 12);
    test_crossings();
    test_done = 1'b1;
  end

  // Stop a run that hangs
  initial begin : watchdog
    real limit_ns;
    string name;
    int total;
    name = "workload";
    total = 130;
    void'($value$plusargs("test=%s", name));
    void'($value$plusargs("rounds=%d", total));
    case (name)
      "workload": limit_ns = 120000.0;
      "mode_b", "gaps", "wrap", "backpressure", "longest", "stalls": limit_ns = 200000.0;
      "timeout": limit_ns = 500000.0;
      "crossings": limit_ns = 300000.0;
      "rounds": limit_ns = 40000.0 * total + 100000.0;
      default: limit_ns = 400000.0;
    endcase
    #(limit_ns);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", limit_ns));
    finish_run();
  end

endmodule
