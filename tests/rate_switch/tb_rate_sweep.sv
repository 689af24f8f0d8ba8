// Rate switch phase sweep
`timescale 1ns/1fs
`include "rate_sweep_probes.svh"

module tb_rate_sweep;

  // Sources by half period on the 1 fs grid
  // Half of clk_smp_a's 2,034.505 ps falls between two grid points. It is rounded up, so that neither phase of the
  // source is shorter than the sample root's limit, and the period is 1 fs long.
  localparam real HALF_PLL_A   = 0.452112;
  localparam real HALF_PLL_B   = 0.678168;
  localparam real HALF_SMP_A   = 1.017253;
  localparam real HALF_SMP_B   = 2.034505;
  localparam real PERIOD_PLL_A = 2 * HALF_PLL_A;
  localparam real PERIOD_PLL_B = 2 * HALF_PLL_B;
  localparam real PERIOD_SMP_A = 2 * HALF_SMP_A;
  localparam real PERIOD_SMP_B = 2 * HALF_SMP_B;
  localparam real PERIOD_SCAN  = 10.0;
  localparam real RESET_MIN    = 16 * PERIOD_SMP_A;

  localparam real SWITCH_CYCLES_MAX = 6.0;

  // Steady window in each mode
  localparam real STEADY_TIME = 16 * PERIOD_SMP_B;

  // Test mode settles for two scan periods, then ten are watched
  localparam real TEST_SETTLE = 2 * PERIOD_SCAN;
  localparam real TEST_TIME   = 10 * PERIOD_SCAN;

  // A root edge belongs to the side whose gated clock rose at most this long before it (ns)
  localparam real ATTRIBUTION_WINDOW = 0.5;

  // Time for a stretched source to take its new phase before the write starts (ns)
  localparam real ALIGN_TIME = 3.5 * PERIOD_SMP_B;

  // Offset strides of the old sample source; the other sources step by one
  localparam int OLD_SAMPLE_STRIDE = 7;

  localparam logic [11:0] ADDR_CTRL   = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam real         DRIVE_DELAY = 0.25;

  localparam int CORE = 0;
  localparam int SMP  = 1;
  localparam int CFG  = 2;

  localparam int A_TO_B   = 0;
  localparam int B_TO_A   = 1;
  localparam int STEADY_A = 2;
  localparam int STEADY_B = 3;
  localparam int TEST     = 4;
  localparam int PHASES   = 5;

  localparam realtime NONE = 1.0e9;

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

  // Probes, from the view's own header
  wire request      = `PROBE_REQUEST;
  wire root_core    = `PROBE_ROOT_CORE;
  wire root_smp     = `PROBE_ROOT_SMP;
  wire core_gated_a = `PROBE_CORE_GATED_A;
  wire core_gated_b = `PROBE_CORE_GATED_B;
  wire smp_gated_a  = `PROBE_SMP_GATED_A;
  wire smp_gated_b  = `PROBE_SMP_GATED_B;
  wire rate_active  = `PROBE_RATE_ACTIVE;

  // Sources
  // A source that is given a target stretches its next low phase so that it rises at the target plus a whole
  // number of its periods. The stretch only lengthens a pulse, so it cannot hide a short one at a root. A held
  // source stops low at its next rising edge.
  realtime align_pll_a  = -1.0;
  realtime align_pll_b  = -1.0;
  realtime align_smp_a  = -1.0;
  realtime align_smp_b  = -1.0;
  bit      sources_held = 1'b0;

  function automatic realtime low_time(input real period, input realtime target);
    realtime earliest;
    real     periods;
    if (target < 0.0) begin
      return period / 2;
    end
    earliest = $realtime + period / 2;
    periods  = $ceil((earliest - target) / period - 1.0e-9);
    return target + periods * period - $realtime;
  endfunction

  initial begin
    realtime low;
    #0.117;
    forever begin
      wait (!sources_held);
      clk_pll_a = 1'b1;
      #(HALF_PLL_A);
      clk_pll_a = 1'b0;
      low = low_time(PERIOD_PLL_A, align_pll_a);
      align_pll_a = -1.0;
      #(low);
    end
  end

  initial begin
    realtime low;
    #0.391;
    forever begin
      wait (!sources_held);
      clk_pll_b = 1'b1;
      #(HALF_PLL_B);
      clk_pll_b = 1'b0;
      low = low_time(PERIOD_PLL_B, align_pll_b);
      align_pll_b = -1.0;
      #(low);
    end
  end

  initial begin
    realtime low;
    #0.263;
    forever begin
      wait (!sources_held);
      clk_smp_a = 1'b1;
      #(HALF_SMP_A);
      clk_smp_a = 1'b0;
      low = low_time(PERIOD_SMP_A, align_smp_a);
      align_smp_a = -1.0;
      #(low);
    end
  end

  initial begin
    realtime low;
    #1.529;
    forever begin
      wait (!sources_held);
      clk_smp_b = 1'b1;
      #(HALF_SMP_B);
      clk_smp_b = 1'b0;
      low = low_time(PERIOD_SMP_B, align_smp_b);
      align_smp_b = -1.0;
      #(low);
    end
  end

  // Scan clock, running or held at its level until the test mode phase
  bit scan_running = 1'b0;

  initial begin
    #2.000;
    forever begin
      wait (scan_running);
      #(PERIOD_SCAN / 2);
      clk_scan = !clk_scan;
    end
  end

  realtime rise_pll_a = -1.0;
  realtime rise_pll_b = -1.0;
  realtime rise_smp_a = -1.0;
  realtime rise_smp_b = -1.0;

  always @(posedge clk_pll_a) rise_pll_a = $realtime;
  always @(posedge clk_pll_b) rise_pll_b = $realtime;
  always @(posedge clk_smp_a) rise_smp_a = $realtime;
  always @(posedge clk_smp_b) rise_smp_b = $realtime;

  // Bus outputs as they stood before each cfg_clk edge
  // Sampling at the falling edge keeps the bus master right when the outputs change close to the forwarded edge.
  logic        awready_seen;
  logic        wready_seen;
  logic        bvalid_seen;
  logic [1:0]  bresp_seen;
  logic        arready_seen;
  logic        rvalid_seen;
  logic [31:0] rdata_seen;
  logic [1:0]  rresp_seen;

  always @(negedge cfg_clk) begin
    awready_seen = s_axi_awready;
    wready_seen  = s_axi_wready;
    bvalid_seen  = s_axi_bvalid;
    bresp_seen   = s_axi_bresp;
    arready_seen = s_axi_arready;
    rvalid_seen  = s_axi_rvalid;
    rdata_seen   = s_axi_rdata;
    rresp_seen   = s_axi_rresp;
  end

  int failures;

  // AXI4-Lite master
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    @(posedge cfg_clk);
    #(DRIVE_DELAY);
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hf;
    s_axi_wvalid  = 1'b1;
    address_done  = 1'b0;
    data_done     = 1'b0;
    while (!address_done || !data_done) begin
      @(posedge cfg_clk);
      address_done = address_done || awready_seen === 1'b1;
      data_done    = data_done || wready_seen === 1'b1;
      #(DRIVE_DELAY);
      if (address_done) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
      end
    end
    do @(posedge cfg_clk); while (bvalid_seen !== 1'b1);
    if (bresp_seen !== 2'b00) begin
      failures++;
      $error("rate_sweep: write to 0x%03h answered with response %b", address, bresp_seen);
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge cfg_clk);
    #(DRIVE_DELAY);
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    do @(posedge cfg_clk); while (arready_seen !== 1'b1);
    #(DRIVE_DELAY);
    s_axi_arvalid = 1'b0;
    do @(posedge cfg_clk); while (rvalid_seen !== 1'b1);
    data = rdata_seen;
    if (rresp_seen !== 2'b00) begin
      failures++;
      $error("rate_sweep: read of 0x%03h answered with response %b", address, rresp_seen);
    end
  endtask

  // Switch bookkeeping
  bit      checking;
  bit      bad;
  bit      bad_polarity;
  bit      on_b;
  int      direction = -1;
  int      phase     = -1;
  int      step_number;
  realtime request_time;
  bit      core_waiting;
  bit      smp_waiting;
  realtime core_arrival;
  realtime smp_arrival;
  realtime active_arrival;
  real     request_offset [4];

  always @(request) begin
    if (checking && !$isunknown(request) && request != on_b) begin
      request_time = $realtime;
      on_b         = request;
      direction    = request ? A_TO_B : B_TO_A;
      phase        = direction;
      core_waiting = 1'b1;
      smp_waiting  = 1'b1;
      active_arrival = -1.0;
      request_offset[0] = (request_time - rise_pll_a) / PERIOD_PLL_A;
      request_offset[1] = (request_time - rise_pll_b) / PERIOD_PLL_B;
      request_offset[2] = (request_time - rise_smp_a) / PERIOD_SMP_A;
      request_offset[3] = (request_time - rise_smp_b) / PERIOD_SMP_B;
    end
  end

  always @(rate_active) begin
    if (checking && rate_active === on_b && active_arrival < 0.0) begin
      active_arrival = $realtime;
    end
  end

  // Gated clock of each mux side
  realtime core_rise_a = -1.0;
  realtime core_rise_b = -1.0;
  realtime smp_rise_a  = -1.0;
  realtime smp_rise_b  = -1.0;

  always @(posedge core_gated_a) begin
    core_rise_a = $realtime;
    if (checking && core_gated_b !== 1'b0) begin
      failures++;
      $error("rate_sweep: core mux side A rises at %0.3f ns while side B is %b", $realtime, core_gated_b);
    end
  end

  always @(posedge core_gated_b) begin
    core_rise_b = $realtime;
    if (checking && core_gated_a !== 1'b0) begin
      failures++;
      $error("rate_sweep: core mux side B rises at %0.3f ns while side A is %b", $realtime, core_gated_a);
    end
  end

  always @(posedge smp_gated_a) begin
    smp_rise_a = $realtime;
    if (checking && smp_gated_b !== 1'b0) begin
      failures++;
      $error("rate_sweep: sample mux side A rises at %0.3f ns while side B is %b", $realtime, smp_gated_b);
    end
  end

  always @(posedge smp_gated_b) begin
    smp_rise_b = $realtime;
    if (checking && smp_gated_a !== 1'b0) begin
      failures++;
      $error("rate_sweep: sample mux side B rises at %0.3f ns while side A is %b", $realtime, smp_gated_a);
    end
  end

  // Give a root edge to the side whose gated clock rose last, within the window
  function automatic int edge_side(input realtime edge_time, input realtime rise_a, input realtime rise_b);
    bit recent_a;
    bit recent_b;
    recent_a = rise_a >= 0.0 && rise_a <= edge_time && edge_time - rise_a <= ATTRIBUTION_WINDOW;
    recent_b = rise_b >= 0.0 && rise_b <= edge_time && edge_time - rise_b <= ATTRIBUTION_WINDOW;
    if (recent_a && (!recent_b || rise_a >= rise_b)) begin
      return 0;
    end
    if (recent_b) begin
      return 1;
    end
    return -1;
  endfunction

  // Check each root edge against the selected side
  always @(posedge root_core) begin
    realtime edge_time;
    int      side;
    edge_time = $realtime;
    #0.001;
    if (checking) begin
      side = edge_side(edge_time, core_rise_a, core_rise_b);
      if (side < 0) begin
        failures++;
        $error("rate_sweep: core root edge at %0.3f ns from neither mux side", edge_time);
      end else if (core_waiting && side == int'(on_b)) begin
        core_waiting = 1'b0;
        core_arrival = edge_time;
      end else if (!core_waiting && side != int'(on_b)) begin
        failures++;
        $error("rate_sweep: core root edge at %0.3f ns from the old source after the switch", edge_time);
      end
    end
  end

  always @(posedge root_smp) begin
    realtime edge_time;
    int      side;
    edge_time = $realtime;
    #0.001;
    if (checking) begin
      side = edge_side(edge_time, smp_rise_a, smp_rise_b);
      if (side < 0) begin
        failures++;
        $error("rate_sweep: sample root edge at %0.3f ns from neither mux side", edge_time);
      end else if (smp_waiting && side == int'(on_b)) begin
        smp_waiting = 1'b0;
        smp_arrival = edge_time;
      end else if (!smp_waiting && side != int'(on_b)) begin
        failures++;
        $error("rate_sweep: sample root edge at %0.3f ns from the old source after the switch", edge_time);
      end
    end
  end

  // Shortest pulse per point, phase and level, with where it ended
  string   point_name [3] = '{"core root", "sample root", "cfg_clk"};
  string   point_key [3] = '{"core", "smp", "cfg"};
  string   phase_key [PHASES] = '{"a_to_b", "b_to_a", "steady_A", "steady_B", "test_mode"};
  realtime shortest [3][PHASES][2];
  realtime shortest_end [3][PHASES][2];
  int      shortest_step [3][PHASES][2];

  function automatic longint femto(input realtime value);
    return longint'(value * 1.0e6);
  endfunction

  function automatic void note_pulse(input int point, input logic level, input realtime width);
    int index;
    if ($isunknown(level)) begin
      failures++;
      $error("rate_sweep: %s unknown at %0.3f ns", point_name[point], $realtime);
      return;
    end
    index = level ? 1 : 0;
    if (width < shortest[point][phase][index]) begin
      shortest[point][phase][index]      = width;
      shortest_end[point][phase][index]  = $realtime;
      shortest_step[point][phase][index] = step_number;
    end
  endfunction

  // Edges of each point and of clk_scan in the test mode phase
  bit      test_edges;
  realtime scan_edge_time [$];
  logic    scan_edge_level [$];
  realtime point_edge_time [3][$];
  logic    point_edge_level [3][$];

  always @(clk_scan) begin
    if (test_edges) begin
      scan_edge_time.push_back($realtime);
      scan_edge_level.push_back(clk_scan);
    end
  end

  realtime core_change = -1.0;
  realtime smp_change  = -1.0;
  realtime cfg_change  = -1.0;
  logic    core_level  = 1'bx;
  logic    smp_level   = 1'bx;
  logic    cfg_level   = 1'bx;

  always @(root_core) begin
    if (phase >= 0 && core_change >= 0.0) begin
      note_pulse(CORE, $isunknown(root_core) ? 1'bx : core_level, $realtime - core_change);
    end
    if (phase == TEST) begin
      point_edge_time[CORE].push_back($realtime);
      point_edge_level[CORE].push_back(root_core);
    end
    core_change = $realtime;
    core_level  = root_core;
  end

  always @(root_smp) begin
    if (phase >= 0 && smp_change >= 0.0) begin
      note_pulse(SMP, $isunknown(root_smp) ? 1'bx : smp_level, $realtime - smp_change);
    end
    if (phase == TEST) begin
      point_edge_time[SMP].push_back($realtime);
      point_edge_level[SMP].push_back(root_smp);
    end
    smp_change = $realtime;
    smp_level  = root_smp;
  end

  always @(cfg_clk) begin
    if (phase >= 0 && cfg_change >= 0.0) begin
      note_pulse(CFG, $isunknown(cfg_clk) ? 1'bx : cfg_level, $realtime - cfg_change);
    end
    if (phase == TEST) begin
      point_edge_time[CFG].push_back($realtime);
      point_edge_level[CFG].push_back(cfg_clk);
    end
    cfg_change = $realtime;
    cfg_level  = cfg_clk;
  end

  // Plain mux for +bad: the core root jumps to the new source at the request
  bit  bad_on_b = 1'b0;
  wire bad_root = bad_on_b ? clk_pll_b : clk_pll_a;

  always @(posedge request) begin
    if (bad && checking && !bad_on_b) begin
      force `PROBE_ROOT_CORE = bad_root;
      bad_on_b = 1'b1;
      $display("rate_sweep: +bad given, core root moved to clk_pll_b at %0.3f ns without synchronization",
               $realtime);
    end
  end

  // Inverted scan clock for +bad_polarity
  wire scan_inverted = !clk_scan;

  // Results per direction and step
  real core_cycles [2][$];
  real smp_cycles [2][$];
  real active_cycles [2][$];

  function automatic real fraction(input int step, input int steps, input int stride);
    return real'((step * stride) % steps) / steps;
  endfunction

  // Show the shortest pulses of one phase so far
  task automatic show_pulses(input int which);
    foreach (point_key[point]) begin
      $display("rate_sweep: %s %s, shortest high %0.3f ps, low %0.3f ps", phase_key[which], point_name[point],
               shortest[point][which][1] * 1000.0, shortest[point][which][0] * 1000.0);
    end
  endtask

  // Print the shortest pulses of one phase, with the time and step of each
  task automatic report_pulses(input int which);
    foreach (point_key[point]) begin
      for (int index = 1; index >= 0; index--) begin
        if (shortest[point][which][index] < NONE) begin
          $display("PULSE %s %s %s %0d %0d %0d", phase_key[which], point_key[point], index ? "high" : "low",
                   femto(shortest[point][which][index]), femto(shortest_end[point][which][index]),
                   shortest_step[point][which][index]);
        end
      end
    end
  endtask

  // Move the other sources to this step's phase, write the select and time both roots
  task automatic switch_step(input int step, input int steps, input bit to_b);
    real         cfg_period;
    int          edges;
    realtime     anchor;
    realtime     write_edge;
    real         core_took;
    real         smp_took;
    real         active_took;
    logic [31:0] status;
    int          polls;

    // Place the other sources against the cfg_clk edge that starts the write
    cfg_period = 2.0 * (to_b ? PERIOD_PLL_A : PERIOD_PLL_B);
    edges      = $rtoi($ceil(ALIGN_TIME / cfg_period));
    @(posedge cfg_clk);
    anchor     = $realtime;
    write_edge = anchor + edges * cfg_period;
    if (to_b) begin
      align_pll_b = write_edge + fraction(step, steps, 1) * PERIOD_PLL_B;
      align_smp_b = write_edge + fraction(step, steps, 1) * PERIOD_SMP_B;
      align_smp_a = write_edge + fraction(step, steps, OLD_SAMPLE_STRIDE) * PERIOD_SMP_A;
    end else begin
      align_pll_a = write_edge + fraction(step, steps, 1) * PERIOD_PLL_A;
      align_smp_a = write_edge + fraction(step, steps, 1) * PERIOD_SMP_A;
      align_smp_b = write_edge + fraction(step, steps, OLD_SAMPLE_STRIDE) * PERIOD_SMP_B;
    end
    repeat (edges - 1) @(posedge cfg_clk);

    // Write the select
    step_number = step + 1;
    axi_write(ADDR_CTRL, {30'd0, to_b, 1'b0});
    if (on_b !== to_b) begin
      failures++;
      $error("rate_sweep: step %0d, the select did not change after the write", step);
      return;
    end

    // Wait for both roots
    while ((core_waiting || smp_waiting) && $realtime - request_time < 10 * PERIOD_SMP_B) begin
      #(PERIOD_PLL_A / 4);
    end
    if (core_waiting || smp_waiting) begin
      failures++;
      $error("rate_sweep: step %0d, no edge of the new source %s%s within 10 cycles of clk_smp_b", step,
             core_waiting ? "at the core root " : "", smp_waiting ? "at the sample root" : "");
      return;
    end
    core_took = (core_arrival - request_time) / PERIOD_PLL_B;
    smp_took  = (smp_arrival - request_time) / PERIOD_SMP_B;

    // Wait for the status to follow
    polls = 0;
    do begin
      axi_read(ADDR_STATUS, status);
      polls++;
    end while (status[3] !== to_b && polls < 20);
    if (status[3] !== to_b) begin
      failures++;
      $error("rate_sweep: step %0d, STATUS.RATE_ACTIVE is %b after the switch", step, status[3]);
    end
    active_took = active_arrival < 0.0 ? 1.0e9 : (active_arrival - request_time) / PERIOD_SMP_B;

    core_cycles[direction].push_back(core_took);
    smp_cycles[direction].push_back(smp_took);
    active_cycles[direction].push_back(active_took);
    $display("rate_sweep: %s step %2d/%0d, request after edges of clk_pll_a %0.3f, clk_pll_b %0.3f, clk_smp_a %0.3f, clk_smp_b %0.3f cycles; core root %0.2f, sample root %0.2f, RATE_ACTIVE %0.2f cycles",
             to_b ? "A to B" : "B to A", step + 1, steps, request_offset[0], request_offset[1], request_offset[2],
             request_offset[3], core_took, smp_took, active_took);
    if (core_took > SWITCH_CYCLES_MAX || smp_took > SWITCH_CYCLES_MAX) begin
      failures++;
      $error("rate_sweep: step %0d, the switch took %0.2f cycles at the core root and %0.2f at the sample root",
             step, core_took, smp_took);
    end

    // Run a few cycles in the new mode
    #(2 * PERIOD_SMP_B);

    // Take the steady window of mode B once, after the first switch to B has settled
    if (to_b && step == 0) begin
      phase = STEADY_B;
      #(STEADY_TIME);
      phase = A_TO_B;
      show_pulses(STEADY_B);
    end
  endtask

  // Each root and cfg_clk must follow clk_scan edge for edge in test mode
  task automatic check_polarity(input int point);
    int      count [2];
    int      wrong [2];
    realtime delay_min [2];
    realtime delay_max [2];
    int      scan_index;
    int      index;
    realtime edge_time;
    realtime delay;
    logic    level;

    count     = '{0, 0};
    wrong     = '{0, 0};
    delay_min = '{NONE, NONE};
    delay_max = '{-1.0, -1.0};
    scan_index = -1;
    for (int edge_index = 0; edge_index < point_edge_time[point].size(); edge_index++) begin
      edge_time = point_edge_time[point][edge_index];
      level     = point_edge_level[point][edge_index];
      while (scan_index + 1 < scan_edge_time.size() && scan_edge_time[scan_index + 1] <= edge_time) begin
        scan_index++;
      end
      if ($isunknown(level)) begin
        failures++;
        $error("rate_sweep: test_mode, %s unknown at %0.3f ns", point_name[point], edge_time);
        continue;
      end
      index = level ? 1 : 0;
      count[index]++;
      delay = scan_index < 0 ? NONE : edge_time - scan_edge_time[scan_index];
      if (scan_index < 0 || scan_edge_level[scan_index] !== level || delay > PERIOD_SCAN / 2) begin
        wrong[index]++;
        if (wrong[index] <= 2) begin
          $display("rate_sweep: test_mode, %s %s edge at %0.3f ns does not follow a %s edge of clk_scan",
                   point_name[point], level ? "rising" : "falling", edge_time, level ? "rising" : "falling");
        end
      end else begin
        if (delay < delay_min[index]) begin
          delay_min[index] = delay;
        end
        if (delay > delay_max[index]) begin
          delay_max[index] = delay;
        end
      end
    end
    for (index = 1; index >= 0; index--) begin
      $display("POLARITY %s %s %0d %0d %0d %0d", point_key[point], index ? "rise" : "fall", count[index],
               wrong[index], delay_min[index] < NONE ? femto(delay_min[index]) : -1,
               delay_max[index] >= 0.0 ? femto(delay_max[index]) : -1);
    end
  endtask

  // Enter test mode with the functional sources stopped and clk_scan running
  task automatic test_phase();
    // Stop the functional sources first, so that test_mode moves the roots to clk_scan without a glitch
    sources_held = 1'b1;
    #(3 * PERIOD_SMP_B);
    if (bad_on_b) begin
      release `PROBE_ROOT_CORE;
    end
    if (bad_polarity) begin
      force `PROBE_ROOT_CORE = scan_inverted;
      force `PROBE_ROOT_SMP = scan_inverted;
      force `PROBE_ROOT_CFG = scan_inverted;
      $display("rate_sweep: +bad_polarity given, both roots and the clk_cfg root take the inverted clk_scan");
    end
    test_edges   = 1'b1;
    test_mode    = 1'b1;
    scan_en      = 1'b0;
    scan_running = 1'b1;
    $display("rate_sweep: functional sources stopped, test_mode set at %0.3f ns with clk_scan running", $realtime);
    #(TEST_SETTLE);
    phase = TEST;
    #(TEST_TIME);
    phase      = -1;
    test_edges = 1'b0;
    show_pulses(TEST);
    foreach (point_key[point]) begin
      check_polarity(point);
    end
  endtask

  string label [2] = '{"a_to_b", "b_to_a"};

  function automatic real worst(input real values [$]);
    real result;
    result = 0.0;
    foreach (values[index]) begin
      if (values[index] > result) begin
        result = values[index];
      end
    end
    return result;
  endfunction

  function automatic real median(input real values [$]);
    real sorted [$];
    sorted = values;
    sorted.sort();
    if (sorted.size() == 0) begin
      return 0.0;
    end
    return sorted[sorted.size() / 2];
  endfunction

  initial begin
    logic [31:0] status;
    int          polls;
    int          steps;
    string       scan_setting;

    // The plusarg names share a prefix, so +bad_polarity alone must not also plant the plain mux
    bad_polarity = $test$plusargs("bad_polarity");
    bad          = $test$plusargs("bad") && !bad_polarity;
    if (!$value$plusargs("steps=%d", steps)) begin
      steps = 24;
    end
    if (steps < 2 || steps % OLD_SAMPLE_STRIDE == 0) begin
      $fatal(1, "rate_sweep: FAIL, %0d steps cannot cover every offset with a stride of %0d", steps,
             OLD_SAMPLE_STRIDE);
    end
    if (!$value$plusargs("scan=%s", scan_setting)) begin
      scan_setting = "run";
    end
    case (scan_setting)
      "run":   scan_running = 1'b1;
      "low":   clk_scan = 1'b0;
      "high":  clk_scan = 1'b1;
      default: $fatal(1, "rate_sweep: FAIL, scan setting '%s' is not run, low or high", scan_setting);
    endcase
    $display("rate_sweep: clk_scan %s in the functional phases", scan_setting == "run" ? "running at 100 MHz" :
             scan_setting == "low" ? "held low" : "held high");
    foreach (shortest[point, which, index]) begin
      shortest[point][which][index] = NONE;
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

    // Reset, then wait for the twiddle table so that the block is idle
    #0.001;
    rst_n = 1'b0;
    #(RESET_MIN);
    rst_n = 1'b1;
    $display("rate_sweep: rst_n released at %0.3f ns", $realtime);
    $display("RELEASE_FS %0.0f", $realtime * 1.0e6);
    polls = 0;
    do begin
      axi_read(ADDR_STATUS, status);
      polls++;
    end while (status[1] !== 1'b1 && polls < 200);
    if (status[1] !== 1'b1) begin
      $fatal(1, "rate_sweep: FAIL, STATUS.TABLE_READY not set after reset (status 0x%08h)", status);
    end
    $display("rate_sweep: block idle at %0.3f ns, status 0x%08h, %0d steps per direction", $realtime, status, steps);
    on_b     = 1'b0;
    phase    = STEADY_A;
    checking = 1'b1;

    // Take the steady window of mode A
    #(STEADY_TIME);
    show_pulses(STEADY_A);

    // Sweep both directions
    for (int step = 0; step < steps; step++) begin
      switch_step(step, steps, 1'b1);
      if (bad) begin
        break;
      end
      switch_step(step, steps, 1'b0);
    end
    #(4 * PERIOD_SMP_B);
    checking = 1'b0;
    phase    = -1;

    // Summarize the sweep
    for (int way = A_TO_B; way <= B_TO_A; way++) begin
      $display("FIGURE %s_steps %0d", label[way], core_cycles[way].size());
      if (core_cycles[way].size() == 0) begin
        continue;
      end
      $display("rate_sweep: %s over %0d steps, core root worst %0.2f typical %0.2f, sample root worst %0.2f typical %0.2f cycles",
               way == A_TO_B ? "A to B" : "B to A", core_cycles[way].size(), worst(core_cycles[way]),
               median(core_cycles[way]), worst(smp_cycles[way]), median(smp_cycles[way]));
      $display("FIGURE %s_core_cycles_worst %0.3f", label[way], worst(core_cycles[way]));
      $display("FIGURE %s_core_cycles_typical %0.3f", label[way], median(core_cycles[way]));
      $display("FIGURE %s_smp_cycles_worst %0.3f", label[way], worst(smp_cycles[way]));
      $display("FIGURE %s_smp_cycles_typical %0.3f", label[way], median(smp_cycles[way]));
      $display("FIGURE %s_active_cycles_worst %0.3f", label[way], worst(active_cycles[way]));
      show_pulses(way);
    end

    // Test mode with the scan clock at the roots
    test_phase();
    for (int which = 0; which < PHASES; which++) begin
      report_pulses(which);
    end

    $display("CHECKED_TO_FS %0.0f", $realtime * 1.0e6);
    if (failures != 0) begin
      $fatal(1, "rate_sweep: FAIL, %0d faults", failures);
    end
    $display("rate_sweep: PASS");
    $finish;
  end

  // Stop a hung run
  initial begin
    #100000;
    $fatal(1, "rate_sweep: FAIL, time limit reached");
  end

endmodule
