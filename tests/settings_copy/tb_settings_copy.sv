// Settings held from the accepted start
`timescale 1ns/1ps

module tb_settings_copy;

  localparam real PERIOD_PLL_A = 0.904224;
  localparam real PERIOD_PLL_B = 1.356336;
  localparam real PERIOD_SMP_A = 2.034505;
  localparam real PERIOD_SMP_B = 4.069010;
  localparam real PERIOD_SCAN  = 10.0;

  // Resets last longer than the minimum of 16 sample cycles
  localparam real RESET_TIME = 20 * PERIOD_SMP_A;
  localparam int  IRQ_WAIT_CYCLES = 40000;
  localparam int  POLL_LIMIT = 2000;

  // The start and the prepare events each cross into the sample domain through a synchronizer, which with the
  // sampling of the port times leaves up to 2 sample cycles between rounds and turns
  localparam int  CROSSING_SPREAD = 2;

  localparam logic [11:0] ADDR_CTRL       = 12'h000;
  localparam logic [11:0] ADDR_STATUS     = 12'h004;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h00c;
  localparam logic [11:0] ADDR_GUARD      = 12'h010;
  localparam logic [11:0] ADDR_TIMEOUT    = 12'h014;
  localparam logic [11:0] ADDR_PILOT      = 12'h018;
  localparam logic [11:0] ADDR_TURNAROUND = 12'h020;

  localparam logic [1:0] RESP_OKAY = 2'b00;

  localparam logic [4:0] IRQ_DONE    = 5'b00001;
  localparam logic [4:0] IRQ_REFUSED = 5'b10000;

  localparam int STATUS_BUSY          = 0;
  localparam int STATUS_TABLE_READY   = 1;
  localparam int STATUS_STREAM_BUSY   = 2;
  localparam int STATUS_START_PENDING = 5;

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
  bit [31:0] noise = 32'h2468_ace1;

  always @(negedge clk_smp_a) begin
    for (int panel = 0; panel < 8; panel++) begin
      noise = noise ^ (noise << 13);
      noise = noise ^ (noise >> 17);
      noise = noise ^ (noise << 5);
      fe_sample[32 * panel +: 32] = noise;
    end
    fe_valid = $isunknown(fe_rx_win) ? 8'h00 : fe_rx_win;
  end

  int faults;

  task automatic fault(input string message);
    faults++;
    $display("settings_copy: FAULT at %0.3f ns, %s", $realtime, message);
    if (faults >= 60) begin
      $fatal(1, "settings_copy: FAIL, %0d faults", faults);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [7:0]  guard;
    logic [15:0] timeout;
    logic [6:0]  pilot_base;
    logic [6:0]  pilot_step;
    logic [63:0] turnaround;
  } settings_t;

  localparam settings_t RESET_SETTINGS = '{guard: 8'd32, timeout: 16'd1024, pilot_base: 7'd1, pilot_step: 7'd4,
                                           turnaround: {8{8'd16}}};

  // Name every field that differs, with the scope of the register that holds it
  function automatic string differences(input settings_t seen, input settings_t expected, input string scope,
                                        input string suffix);
    string text;
    text = "";
    if (seen.guard !== expected.guard) begin
      text = {text, $sformatf(" %s.guard%s %0d, expected %0d", scope, suffix, seen.guard, expected.guard)};
    end
    if (seen.timeout !== expected.timeout) begin
      text = {text, $sformatf(" %s.timeout%s %0d, expected %0d", scope, suffix, seen.timeout, expected.timeout)};
    end
    if (seen.pilot_base !== expected.pilot_base || seen.pilot_step !== expected.pilot_step) begin
      text = {text, $sformatf(" %s.pilot_base/step %0d/%0d, expected %0d/%0d", scope, seen.pilot_base,
                              seen.pilot_step, expected.pilot_base, expected.pilot_step)};
    end
    for (int panel = 0; panel < 8; panel++) begin
      if (seen.turnaround[8 * panel +: 8] !== expected.turnaround[8 * panel +: 8]) begin
        text = {text, $sformatf(" %s.turnaround%s[%0d] %0d, expected %0d", scope, suffix, panel,
                                seen.turnaround[8 * panel +: 8], expected.turnaround[8 * panel +: 8])};
      end
    end
    return text;
  endfunction

  // Register contents as written, and as they stood at the last accepted start
  settings_t written = RESET_SETTINGS;
  settings_t taken = RESET_SETTINGS;

  settings_t copy;
  settings_t round_set;

  assign copy = {dut.u_cfg.guard, dut.u_cfg.timeout, dut.u_cfg.pilot_base, dut.u_cfg.pilot_step,
                 dut.u_cfg.turnaround};

  // The scheduler holds no pilot settings
  assign round_set = {dut.u_sched.guard_set, dut.u_sched.timeout_set, taken.pilot_base, taken.pilot_step,
                      dut.u_sched.turnaround_set};

  function automatic void apply(input logic [11:0] address, input logic [31:0] data);
    case (address)
      ADDR_GUARD:   written.guard = data[7:0];
      ADDR_TIMEOUT: written.timeout = data[15:0];
      ADDR_PILOT: begin
        written.pilot_base = data[6:0];
        written.pilot_step = data[14:8];
      end
      default: begin
        if (address >= ADDR_TURNAROUND && address < ADDR_TURNAROUND + 12'h020) begin
          written.turnaround[8 * address[4:2] +: 8] = data[7:0];
        end
      end
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Copy in the configuration registers
  // ---------------------------------------------------------------------------

  // Writes in the order issued, each taking effect at the clk_cfg edge that raises its response
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    bit          accepted;
  } write_t;

  write_t    issued [$];
  bit        response_before;
  settings_t copy_reported;
  int        cfg_cycle;
  int        start_cycle = -100;
  int        sample_cycle;
  int        round;
  int        settle_writes;

  // Rounds: the sample cycle that each start counts from, and the rounds that set the expected latency
  bit        next_held;
  bit        next_reference;
  int        round_begin [int];
  bit        round_held [int];
  bit        round_reference [int];

  // Sample at the falling edge, half a cycle from every register and bus change
  always @(negedge cfg_clk) begin
    cfg_cycle++;
    if (rst_n !== 1'b1) begin
      issued.delete();
      written = RESET_SETTINGS;
      taken = RESET_SETTINGS;
      copy_reported = RESET_SETTINGS;
      response_before = 1'b0;
    end else begin
      if (s_axi_bvalid === 1'b1 && !response_before) begin
        if (issued.size() == 0) begin
          fault("write response without a write");
        end else begin
          write_t write;
          write = issued.pop_front();
          if (write.address == ADDR_CTRL && write.data[0] && write.accepted) begin
            taken = written;
            start_cycle = cfg_cycle;
            round++;
            round_begin[round] = sample_cycle;
            round_held[round] = next_held;
            round_reference[round] = next_reference;
            $display("settings_copy: round %0d accepted at %0.3f ns with GUARD %0d, TURNAROUND[1] %0d", round,
                     $realtime, taken.guard, taken.turnaround[15:8]);
          end else begin
            apply(write.address, write.data);
            if (write.address != ADDR_CTRL && write.address != ADDR_IRQ_STATUS && cfg_cycle - start_cycle <= 3) begin
              settle_writes++;
              $display("settings_copy: write of %0d to %h took effect %0d clk_cfg cycles after the start of round %0d",
                       write.data, write.address, cfg_cycle - start_cycle, round);
            end
          end
        end
      end
      response_before = s_axi_bvalid === 1'b1;

      // Report each new wrong value once
      if (copy !== taken && copy !== copy_reported) begin
        fault($sformatf("settings' copy changed without an accepted start:%s", differences(copy, taken, "u_cfg", "")));
      end
      copy_reported = copy;
    end
  end

  // ---------------------------------------------------------------------------
  // Round at the scheduler and at the ports
  // ---------------------------------------------------------------------------

  logic [7:0] tx_before = '0;
  logic [7:0] window_before = '0;
  int         tx_rise [8];
  int         strobe_at [8];
  int         start_offset [int];
  int         guard_delay [int];
  int         turn_intervals [$];
  int         interval_rounds [$];
  int         turns_judged;

  function automatic int median(input int values [$]);
    int sorted [$];
    sorted = values;
    sorted.sort();
    return sorted[sorted.size() / 2];
  endfunction

  // Report each wrong set once in a round
  int    reported_round;
  string reported_set;

  task automatic judge_round_set(input string where);
    string text;
    text = differences(round_set, taken, "u_sched", "_set");
    if (text != "" && (round != reported_round || text != reported_set)) begin
      fault($sformatf("round %0d %s:%s", round, where, text));
      reported_round = round;
      reported_set = text;
    end
  endtask

  always @(negedge clk_smp_a) begin
    sample_cycle++;
    if (rst_n === 1'b1 && rst_smp_n === 1'b1) begin

      // Transmit enable of turn 0, which follows the start by the crossing and GUARD - TURNAROUND[0]
      if (fe_tx_en[0] === 1'b1 && tx_before[0] !== 1'b1) begin
        tx_rise[0] = sample_cycle;
        guard_delay[round] = taken.guard - taken.turnaround[7:0];
        start_offset[round] = sample_cycle - round_begin[round] - guard_delay[round];
        judge_round_set("at fe_tx_en[0]");
      end
      for (int turn = 1; turn < 8; turn++) begin
        if (fe_tx_en[turn] === 1'b1 && tx_before[turn] !== 1'b1) begin
          tx_rise[turn] = sample_cycle;
        end
      end

      // Strobe, exactly TURNAROUND[t] after the transmit enable
      if (!$isunknown(fe_rx_win) && fe_rx_win != 8'h00 && window_before === 8'h00) begin
        int turn;
        turn = -1;
        for (int panel = 0; panel < 8; panel++) begin
          if (fe_tx_en[panel] === 1'b1) begin
            turn = panel;
          end
        end
        if (turn < 0 || fe_rx_win !== ~(8'd1 << turn)) begin
          fault($sformatf("windows %b opened with fe_tx_en %b", fe_rx_win, fe_tx_en));
        end else begin
          strobe_at[turn] = sample_cycle;
          turns_judged++;
          if (strobe_at[turn] - tx_rise[turn] != taken.turnaround[8 * turn +: 8]) begin
            fault($sformatf("round %0d turn %0d: strobe %0d sample cycles after fe_tx_en, expected TURNAROUND %0d",
                            round, turn, strobe_at[turn] - tx_rise[turn], taken.turnaround[8 * turn +: 8]));
          end
          if (turn > 0) begin
            turn_intervals.push_back(strobe_at[turn] - strobe_at[turn - 1]);
            interval_rounds.push_back(round * 8 + turn);
          end
          judge_round_set($sformatf("at the strobe of turn %0d", turn));
        end
      end
    end
    tx_before = fe_tx_en;
    window_before = fe_rx_win;
  end

  // The start crosses to the sample domain with a fixed latency, so fe_tx_en[0] must follow it by the same number
  // of sample cycles plus GUARD - TURNAROUND[0] in every round that began the same way
  task automatic judge_start_offsets();
    if (start_offset.size() != round) begin
      fault($sformatf("fe_tx_en[0] rose in %0d of %0d rounds", start_offset.size(), round));
    end
    for (int held = 0; held < 2; held++) begin
      int    reference [$];
      int    expected;
      int    count;
      string begin_name;
      begin_name = held ? "the end of the sample reset" : "the start";
      foreach (start_offset[index]) begin
        if (round_held[index] == held && round_reference[index]) begin
          reference.push_back(start_offset[index]);
        end
      end
      if (reference.size() == 0) begin
        fault($sformatf("no reference round counted from %s", begin_name));
        continue;
      end
      expected = median(reference);
      count = 0;
      foreach (start_offset[index]) begin
        if (round_held[index] == held) begin
          count++;
          if (start_offset[index] - expected > CROSSING_SPREAD || expected - start_offset[index] > CROSSING_SPREAD)
          begin
            fault($sformatf("round %0d: fe_tx_en[0] rose %0d sample cycles after %s, expected %0d + %0d",
                            index, guard_delay[index] + start_offset[index], begin_name, guard_delay[index],
                            expected));
          end
        end
      end
      $display("settings_copy: fe_tx_en[0] rose GUARD - TURNAROUND[0] + %0d sample cycles after %s in %0d rounds",
               expected, begin_name, count);
    end
  endtask

  // The guard timer of a later turn runs from the prepare event, which the correlator sends GUARD - 2 sample cycles
  // before the release, so every turn takes the same time whatever GUARD is. A correlator and a scheduler that took
  // different GUARD values move every strobe of the round by the difference.
  task automatic judge_turns();
    int expected;
    if (turn_intervals.size() == 0) begin
      fault("no turn reached its strobe");
      return;
    end
    expected = median(turn_intervals);
    foreach (turn_intervals[index]) begin
      if (turn_intervals[index] - expected > CROSSING_SPREAD || expected - turn_intervals[index] > CROSSING_SPREAD)
      begin
        fault($sformatf("round %0d turn %0d: strobe %0d sample cycles after the last, expected %0d",
                        interval_rounds[index] / 8, interval_rounds[index] % 8, turn_intervals[index], expected));
      end
    end
    $display("settings_copy: %0d strobes after TURNAROUND, %0d turns of %0d sample cycles", turns_judged,
             turn_intervals.size(), expected);
  endtask

  // ---------------------------------------------------------------------------
  // AXI4-Lite master
  // ---------------------------------------------------------------------------

  // Drive and sample at the falling edge of cfg_clk, where every ready and valid output is settled
  task automatic write_words(input logic [11:0] addresses [], input logic [31:0] values [], input bit accepted);
    int count;
    int address_index;
    int data_index;
    int responses;
    count = addresses.size();
    address_index = 0;
    data_index = 0;
    responses = 0;
    @(negedge cfg_clk);
    while (responses < count) begin
      bit address_taken;
      bit data_taken;
      bit response_taken;

      // Present the next address and data
      if (!s_axi_awvalid && address_index < count) begin
        s_axi_awaddr = addresses[address_index];
        s_axi_awvalid = 1'b1;
        issued.push_back('{addresses[address_index], values[address_index], accepted});
      end
      if (!s_axi_wvalid && data_index < count) begin
        s_axi_wdata = values[data_index];
        s_axi_wvalid = 1'b1;
      end

      // See which handshakes the next rising edge completes
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      response_taken = s_axi_bvalid === 1'b1;
      if (response_taken && s_axi_bresp !== RESP_OKAY) begin
        fault($sformatf("write %0d of %0d answered %b", responses + 1, count, s_axi_bresp));
      end
      @(negedge cfg_clk);
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
        address_index++;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
        data_index++;
      end
      if (response_taken) begin
        responses++;
      end
    end
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data);
    write_words('{address}, '{data}, 1'b0);
  endtask

  task automatic read_word(input logic [11:0] address, output logic [31:0] data);
    @(negedge cfg_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while (s_axi_arready !== 1'b1) @(negedge cfg_clk);
    @(negedge cfg_clk);
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1) @(negedge cfg_clk);
    data = s_axi_rdata;
    if (s_axi_rresp !== RESP_OKAY) begin
      fault($sformatf("read of %h answered %b", address, s_axi_rresp));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Rounds and interrupts
  // ---------------------------------------------------------------------------

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      read_word(ADDR_STATUS, status);
      if ((status & mask) === value) begin
        return;
      end
    end
    fault($sformatf("STATUS %08h after %0d reads, waiting for %s", status, POLL_LIMIT, what));
  endtask

  task automatic wait_idle();
    wait_status(32'd1 << STATUS_BUSY | 32'd1 << STATUS_STREAM_BUSY | 32'd1 << STATUS_START_PENDING, 32'd0,
                "the end of the round and its frame");
  endtask

  // Wait for the interrupt, clear it and compare IRQ_STATUS
  task automatic finish_event(input string what, input logic [4:0] expected);
    logic [31:0] irq_status;
    int          waited;
    waited = 0;
    while (cfg_irq !== 1'b1 && waited < IRQ_WAIT_CYCLES) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (cfg_irq !== 1'b1) begin
      fault($sformatf("%s: no interrupt within %0d cfg_clk cycles", what, IRQ_WAIT_CYCLES));
      return;
    end
    read_word(ADDR_IRQ_STATUS, irq_status);
    write_word(ADDR_IRQ_STATUS, irq_status);
    $display("settings_copy: %s at %0.3f ns, IRQ_STATUS %02h", what, $realtime, irq_status[4:0]);
    if (irq_status[4:0] !== expected) begin
      fault($sformatf("%s: IRQ_STATUS %02h, expected %02h", what, irq_status[4:0], expected));
    end
  endtask

  task automatic finish_round();
    finish_event($sformatf("round %0d ended", round), IRQ_DONE);
    wait_idle();
  endtask

  // Hold a start in the sample reset
  task automatic hold_start(input bit reference);
    rst_smp_n = 1'b0;
    #(RESET_TIME);
    next_held = 1'b1;
    next_reference = reference;
    write_words('{ADDR_CTRL}, '{32'h0000_0001}, 1'b1);
    next_held = 1'b0;
    wait_status(32'd1 << STATUS_START_PENDING, 32'd1 << STATUS_START_PENDING, "START_PENDING");
    $display("settings_copy: round %0d held in the sample reset at %0.3f ns", round, $realtime);
  endtask

  task automatic release_start();
    rst_smp_n = 1'b1;
    round_begin[round] = sample_cycle;
  endtask

  initial begin
    #(RESET_TIME);
    rst_smp_n = 1'b1;
    #(1.0);
    rst_n = 1'b1;
    wait_status(32'd1 << STATUS_TABLE_READY, 32'd1 << STATUS_TABLE_READY, "TABLE_READY");
    write_word(ADDR_IRQ_ENABLE, 32'h0000_001f);

    // Write GUARD right behind an accepted start, so that it lands while the start settles
    write_word(ADDR_GUARD, 32'd40);
    next_reference = 1'b0;
    write_words('{ADDR_CTRL, ADDR_GUARD}, '{32'h0000_0001, 32'd72}, 1'b1);
    finish_round();

    // Write CTRL without START between rounds after a GUARD write
    write_word(ADDR_GUARD, 32'd64);
    write_word(ADDR_CTRL, 32'h0000_0000);
    $display("settings_copy: CTRL written without START between rounds at %0.3f ns", $realtime);

    // Refuse a start in mid-round after a GUARD write, with a TURNAROUND write in the settle window of the round
    next_reference = 1'b1;
    write_words('{ADDR_CTRL, ADDR_TURNAROUND + 12'd4}, '{32'h0000_0001, 32'd24}, 1'b1);
    wait (fe_tx_en[1] === 1'b1);
    write_word(ADDR_GUARD, 32'd48);
    write_word(ADDR_CTRL, 32'h0000_0001);
    finish_event("START refused in mid-round", IRQ_REFUSED);
    finish_round();

    // Write CTRL without START in mid-round after a GUARD write
    write_words('{ADDR_CTRL}, '{32'h0000_0001}, 1'b1);
    wait (fe_tx_en[2] === 1'b1);
    write_word(ADDR_GUARD, 32'd32);
    write_word(ADDR_CTRL, 32'h0000_0000);
    $display("settings_copy: CTRL written without START in round %0d at %0.3f ns", round, $realtime);
    finish_round();

    // Hold a start in the sample reset with nothing behind it
    hold_start(1'b1);
    release_start();
    finish_round();

    // Refuse a start after settings writes while one is held, which then begins with the settings of its own write
    hold_start(1'b0);
    write_words('{ADDR_GUARD, ADDR_TIMEOUT, ADDR_PILOT}, '{32'd80, 32'd1500, 32'h0000_0305}, 1'b0);
    write_word(ADDR_CTRL, 32'h0000_0001);
    finish_event("START refused while one is held", IRQ_REFUSED);
    release_start();
    finish_round();

    // Write CTRL without START after a GUARD write while a start is held
    hold_start(1'b0);
    write_word(ADDR_GUARD, 32'd40);
    write_word(ADDR_CTRL, 32'h0000_0000);
    $display("settings_copy: CTRL written without START while round %0d is held at %0.3f ns", round, $realtime);
    release_start();
    finish_round();

    judge_start_offsets();
    judge_turns();
    if (faults != 0) begin
      $fatal(1, "settings_copy: FAIL, %0d faults", faults);
    end
    $display("settings_copy: PASS, %0d rounds, %0d writes in the settle window", round, settle_writes);
    $finish;
  end

  // Stop a hung run
  initial begin
    #(400000.0);
    $fatal(1, "settings_copy: FAIL, time limit reached");
  end

endmodule
