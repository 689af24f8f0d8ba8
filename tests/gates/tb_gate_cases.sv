// Directed cases for the clock gates
`timescale 1ns/1ps

module tb_gate_cases;

  localparam real PERIOD_PLL_A = 0.904224;
  localparam real PERIOD_PLL_B = 1.356336;
  localparam real PERIOD_SMP_A = 2.034505;
  localparam real PERIOD_SMP_B = 4.069010;
  localparam real PERIOD_SCAN  = 10.0;
  localparam real DRIVE_DELAY  = 0.05;

  // Resets last longer than the minimum of 16 cycles of the active sample clock
  localparam int  RESET_CYCLES = 20;
  localparam int  TIMEOUT_SHORT = 300;
  localparam int  IRQ_WAIT_CYCLES = 40000;

  localparam logic [11:0] ADDR_CTRL       = 12'h000;
  localparam logic [11:0] ADDR_STATUS     = 12'h004;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h00c;
  localparam logic [11:0] ADDR_GUARD      = 12'h010;
  localparam logic [11:0] ADDR_TIMEOUT    = 12'h014;
  localparam logic [11:0] ADDR_PILOT      = 12'h018;
  localparam logic [11:0] ADDR_ROUNDS     = 12'h01c;
  localparam logic [11:0] ADDR_TURNAROUND = 12'h020;
  localparam logic [11:0] ADDR_UNMAPPED   = 12'h200;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [4:0] IRQ_DONE          = 5'b00001;
  localparam logic [4:0] IRQ_ABORT_TIMEOUT = 5'b00010;
  localparam logic [4:0] IRQ_ABORT_SMP     = 5'b01000;
  localparam logic [4:0] IRQ_REFUSED       = 5'b10000;

  localparam int STATUS_TABLE_READY   = 1;
  localparam int STATUS_STREAM_BUSY   = 2;
  localparam int STATUS_RATE_ACTIVE   = 3;
  localparam int STATUS_START_PENDING = 5;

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

  // Compare an open copy on the same inputs at every output and gated register
  gate_monitor #(
    .LABEL ("gate_cases")
  ) u_gate_monitor (.*);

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

  bit  mode_b;
  wire core_clk = mode_b ? clk_pll_b : clk_pll_a;
  wire fe_clk = mode_b ? clk_smp_b : clk_smp_a;

  int failures;

  // Stop after a few faults, since the rest of the run would only wait out its time limits
  task automatic fault(input string message);
    failures++;
    $display("gate_cases: FAULT at %0.3f ns, %s", $realtime, message);
    if (failures >= 8) begin
      $fatal(1, "gate_cases: FAIL, %0d faults", failures);
    end
  endtask

  function automatic real sample_period();
    return mode_b ? PERIOD_SMP_B : PERIOD_SMP_A;
  endfunction

  // Drive valid samples from the cycle after a window opens, and none from silent panels
  // A sample changes only with its valid, because the capture input registers have no enable and keep whatever the
  // port showed when their gate closed, which would differ from the open copy without reaching any output.
  logic [7:0] silent = 8'h00;

  always @(posedge fe_clk) begin
    fe_valid <= fe_rx_win & ~silent;
    for (int panel = 0; panel < 8; panel++) begin
      if (fe_rx_win[panel] === 1'b1 && silent[panel] !== 1'b1) begin
        fe_sample[32 * panel +: 32] <= $urandom;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master
  // ---------------------------------------------------------------------------

  // Cycles of back-pressure on the write response and the read data
  int b_stall;
  int r_stall;

  // Write with the address and data presented after their own delays in cfg_clk cycles
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int aw_delay, input int w_delay, output logic [1:0] response);
    fork
      begin
        repeat (aw_delay) @(posedge cfg_clk);
        #DRIVE_DELAY;
        s_axi_awaddr  = address;
        s_axi_awvalid = 1'b1;
        do @(posedge cfg_clk); while (s_axi_awready !== 1'b1);
        #DRIVE_DELAY;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr  = $urandom;
      end
      begin
        repeat (w_delay) @(posedge cfg_clk);
        #DRIVE_DELAY;
        s_axi_wdata  = data;
        s_axi_wstrb  = strobe;
        s_axi_wvalid = 1'b1;
        do @(posedge cfg_clk); while (s_axi_wready !== 1'b1);
        #DRIVE_DELAY;
        s_axi_wvalid = 1'b0;
        s_axi_wdata  = $urandom;
        s_axi_wstrb  = $urandom;
      end
    join
    take_response(response);
  endtask

  // Take the write response, with bready held low over the first cycles of bvalid when asked
  task automatic take_response(output logic [1:0] response);
    if (b_stall > 0) begin
      #DRIVE_DELAY;
      s_axi_bready = 1'b0;
      do @(posedge cfg_clk); while (s_axi_bvalid !== 1'b1);
      repeat (b_stall - 1) @(posedge cfg_clk);
      #DRIVE_DELAY;
      s_axi_bready = 1'b1;
    end
    do @(posedge cfg_clk); while (!(s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1));
    response = s_axi_bresp;
  endtask

  task automatic axi_read(input logic [11:0] address, input int ar_delay, output logic [31:0] data,
                          output logic [1:0] response);
    repeat (ar_delay) @(posedge cfg_clk);
    #DRIVE_DELAY;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    do @(posedge cfg_clk); while (s_axi_arready !== 1'b1);
    #DRIVE_DELAY;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = $urandom;
    take_read(data, response);
  endtask

  task automatic take_read(output logic [31:0] data, output logic [1:0] response);
    if (r_stall > 0) begin
      #DRIVE_DELAY;
      s_axi_rready = 1'b0;
      do @(posedge cfg_clk); while (s_axi_rvalid !== 1'b1);
      repeat (r_stall - 1) @(posedge cfg_clk);
      #DRIVE_DELAY;
      s_axi_rready = 1'b1;
    end
    do @(posedge cfg_clk); while (!(s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1));
    data = s_axi_rdata;
    response = s_axi_rresp;
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hf, 0, 0, response);
    if (response !== RESP_OKAY) begin
      fault($sformatf("write of %h to %h answered %b", data, address, response));
    end
  endtask

  task automatic read_word(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, 0, data, response);
    if (response !== RESP_OKAY) begin
      fault($sformatf("read of %h answered %b", address, response));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Settings as the bench expects to read them back
  // ---------------------------------------------------------------------------

  logic [4:0]  shadow_irq_enable;
  logic [7:0]  shadow_guard;
  logic [15:0] shadow_timeout;
  logic [6:0]  shadow_pilot_base;
  logic [6:0]  shadow_pilot_step;
  logic [7:0]  shadow_turnaround [8];

  task automatic reset_shadow();
    shadow_irq_enable = '0;
    shadow_guard = 8'd32;
    shadow_timeout = 16'd1024;
    shadow_pilot_base = 7'd1;
    shadow_pilot_step = 7'd4;
    for (int panel = 0; panel < 8; panel++) begin
      shadow_turnaround[panel] = 8'd16;
    end
  endtask

  // Follow an accepted write, and give the response it must get
  function automatic logic [1:0] expect_write(input logic [11:0] address, input logic [31:0] data,
                                              input logic [3:0] strobe);
    if (address[1:0] != 2'b00 || !(address < 12'h040 || (address >= 12'h100 && address < 12'h180
                                                         && address[3:2] != 2'b11))) begin
      return RESP_SLVERR;
    end
    case (address)
      ADDR_IRQ_ENABLE: if (strobe[0]) shadow_irq_enable = data[4:0];
      ADDR_GUARD:      if (strobe[0]) shadow_guard = data[7:0];
      ADDR_TIMEOUT: begin
        if (strobe[0]) shadow_timeout[7:0] = data[7:0];
        if (strobe[1]) shadow_timeout[15:8] = data[15:8];
      end
      ADDR_PILOT: begin
        if (strobe[0]) shadow_pilot_base = data[6:0];
        if (strobe[1]) shadow_pilot_step = data[14:8];
      end
      default: begin
        if (address >= ADDR_TURNAROUND && address < ADDR_TURNAROUND + 12'h020 && strobe[0]) begin
          shadow_turnaround[address[4:2]] = data[7:0];
        end
      end
    endcase
    return RESP_OKAY;
  endfunction

  function automatic bit is_setting(input logic [11:0] address);
    return address inside {ADDR_IRQ_ENABLE, ADDR_GUARD, ADDR_TIMEOUT, ADDR_PILOT}
        || (address >= ADDR_TURNAROUND && address < ADDR_TURNAROUND + 12'h020 && address[1:0] == 2'b00);
  endfunction

  function automatic logic [31:0] expected_read(input logic [11:0] address);
    case (address)
      ADDR_IRQ_ENABLE: return {27'd0, shadow_irq_enable};
      ADDR_GUARD:      return {24'd0, shadow_guard};
      ADDR_TIMEOUT:    return {16'd0, shadow_timeout};
      ADDR_PILOT:      return {17'd0, shadow_pilot_step, 1'b0, shadow_pilot_base};
      default:         return {24'd0, shadow_turnaround[address[4:2]]};
    endcase
  endfunction

  task automatic checked_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               input int aw_delay, input int w_delay);
    logic [1:0] response;
    logic [1:0] expected;
    axi_write(address, data, strobe, aw_delay, w_delay, response);
    expected = expect_write(address, data, strobe);
    if (response !== expected) begin
      fault($sformatf("write of %h to %h with strobe %b answered %b, expected %b", data, address, strobe,
                      response, expected));
    end
  endtask

  task automatic checked_read(input logic [11:0] address, input int ar_delay);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, ar_delay, data, response);
    if (response !== RESP_OKAY || data !== expected_read(address)) begin
      fault($sformatf("read of %h gave %h (%b), expected %h", address, data, response, expected_read(address)));
    end
  endtask

  // Read back every settings register
  task automatic read_settings();
    checked_read(ADDR_IRQ_ENABLE, 0);
    checked_read(ADDR_GUARD, 0);
    checked_read(ADDR_TIMEOUT, 0);
    checked_read(ADDR_PILOT, 0);
    for (int panel = 0; panel < 8; panel++) begin
      checked_read(ADDR_TURNAROUND + 12'(4 * panel), 0);
    end
  endtask

  // Write or read with every valid held high and a new request behind each handshake
  task automatic write_burst(input logic [11:0] addresses [], input logic [31:0] values [],
                             input logic [3:0] strobes []);
    int count;
    count = addresses.size();
    fork
      begin
        for (int index = 0; index < count; index++) begin
          #DRIVE_DELAY;
          s_axi_awaddr  = addresses[index];
          s_axi_awvalid = 1'b1;
          do @(posedge cfg_clk); while (s_axi_awready !== 1'b1);
        end
        #DRIVE_DELAY;
        s_axi_awvalid = 1'b0;
      end
      begin
        for (int index = 0; index < count; index++) begin
          #DRIVE_DELAY;
          s_axi_wdata  = values[index];
          s_axi_wstrb  = strobes[index];
          s_axi_wvalid = 1'b1;
          do @(posedge cfg_clk); while (s_axi_wready !== 1'b1);
        end
        #DRIVE_DELAY;
        s_axi_wvalid = 1'b0;
      end
      begin
        for (int index = 0; index < count; index++) begin
          logic [1:0] response;
          logic [1:0] expected;
          take_response(response);
          expected = expect_write(addresses[index], values[index], strobes[index]);
          if (response !== expected) begin
            fault($sformatf("burst write %0d to %h answered %b, expected %b", index, addresses[index], response,
                            expected));
          end
        end
      end
    join
  endtask

  task automatic read_burst(input logic [11:0] addresses []);
    int count;
    count = addresses.size();
    fork
      begin
        for (int index = 0; index < count; index++) begin
          #DRIVE_DELAY;
          s_axi_araddr  = addresses[index];
          s_axi_arvalid = 1'b1;
          do @(posedge cfg_clk); while (s_axi_arready !== 1'b1);
        end
        #DRIVE_DELAY;
        s_axi_arvalid = 1'b0;
      end
      begin
        for (int index = 0; index < count; index++) begin
          logic [31:0] data;
          logic [1:0]  response;
          take_read(data, response);
          if (response !== RESP_OKAY || (is_setting(addresses[index]) && data !== expected_read(addresses[index])))
          begin
            fault($sformatf("burst read %0d of %h gave %h (%b), expected %h", index, addresses[index], data,
                            response, expected_read(addresses[index])));
          end
        end
      end
    join
  endtask

  // ---------------------------------------------------------------------------
  // Resets, rounds and interrupts
  // ---------------------------------------------------------------------------

  // Reset the block, then wait for the first cfg_clk edge after the reset
  task automatic block_reset(input string why);
    #DRIVE_DELAY;
    rst_n = 1'b0;
    mode_b = 1'b0;
    reset_shadow();
    #(RESET_CYCLES * PERIOD_SMP_A);
    rst_n = 1'b1;
    @(posedge cfg_clk);
    $display("gate_cases: rst_n released at %0.3f ns, %s", $realtime, why);
  endtask

  task automatic sample_reset(input string why);
    #DRIVE_DELAY;
    rst_smp_n = 1'b0;
    $display("gate_cases: rst_smp_n low at %0.3f ns, %s", $realtime, why);
    #(RESET_CYCLES * sample_period());
    rst_smp_n = 1'b1;
  endtask

  task automatic wait_status(input int bit_index, input logic value, input string what);
    logic [31:0] status;
    for (int poll = 0; poll < 400; poll++) begin
      read_word(ADDR_STATUS, status);
      if (status[bit_index] === value) begin
        return;
      end
    end
    fault($sformatf("STATUS bit %0d (%s) not %b after 400 reads", bit_index, what, value));
  endtask

  // Wait for the interrupt, check the status bits that must be among those set, and clear them
  task automatic finish_event(input string what, input logic [4:0] expected, input logic any_of);
    logic [31:0] irq_status;
    int          waited;
    waited = 0;
    while (cfg_irq !== 1'b1 && waited < IRQ_WAIT_CYCLES) begin
      @(posedge cfg_clk);
      waited++;
    end
    if (cfg_irq !== 1'b1) begin
      fault($sformatf("%s: no interrupt within %0d cfg_clk cycles", what, IRQ_WAIT_CYCLES));
      return;
    end
    read_word(ADDR_IRQ_STATUS, irq_status);
    write_word(ADDR_IRQ_STATUS, irq_status);
    $display("gate_cases: %s ended at %0.3f ns with IRQ_STATUS %02h", what, $realtime, irq_status[4:0]);
    if (any_of ? (irq_status[4:0] & expected) == 5'd0 : irq_status[4:0] !== expected) begin
      fault($sformatf("%s: IRQ_STATUS %02h, expected %s%02h", what, irq_status[4:0], any_of ? "one of " : "",
                      expected));
    end
  endtask

  task automatic start_round(input string what);
    write_word(ADDR_CTRL, {30'd0, mode_b, 1'b1});
    $display("gate_cases: mode %s, %s started at %0.3f ns", mode_b ? "B" : "A", what, $realtime);
  endtask

  // ---------------------------------------------------------------------------
  // Coefficient stream
  // ---------------------------------------------------------------------------

  // Hold ready low for last_hold cycles on each of the last hold_words words of a frame
  int  last_hold;
  int  hold_words;
  int  frame_words;
  int  frames;
  int  held_word;
  int  hold_left;

  always @(posedge core_clk) begin
    if (coef_valid === 1'b1 && coef_ready === 1'b1) begin
      frame_words++;
      if (coef_last === 1'b1) begin
        if (frame_words != 128) begin
          fault($sformatf("coef_last with word %0d of the frame", frame_words));
        end
        frames++;
        frame_words = 0;
        held_word = 0;
      end
    end

    // Drop ready in the cycle that a held word is first shown, and raise it after the hold
    #DRIVE_DELAY;
    if (hold_left > 0) begin
      hold_left--;
      if (hold_left == 0) begin
        coef_ready = 1'b1;
      end
    end else if (last_hold > 0 && coef_valid === 1'b1 && frame_words + 1 > 128 - hold_words
                 && frame_words + 1 != held_word) begin
      held_word = frame_words + 1;
      hold_left = last_hold;
      coef_ready = 1'b0;
    end
  end

  // Run a round to its end and take its frame
  task automatic full_round(input string what, input int hold, input int words);
    int frames_before;
    frames_before = frames;
    last_hold = hold;
    hold_words = words;
    start_round(what);
    finish_event(what, IRQ_DONE, 1'b0);
    wait_frame(what, frames_before);
  endtask

  task automatic wait_frame(input string what, input int frames_before);
    for (int poll = 0; poll < 100 && frames == frames_before; poll++) begin
      repeat (40) @(posedge cfg_clk);
    end
    wait_status(STATUS_STREAM_BUSY, 1'b0, "STREAM_BUSY");
    if (frames != frames_before + 1) begin
      fault($sformatf("%s: %0d frames received, expected 1", what, frames - frames_before));
    end else begin
      $display("gate_cases: %s, frame of 128 words taken with %0d cycles of back-pressure on each of the last %0d",
               what, last_hold, hold_words);
    end
    last_hold = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------

  // Write to each bank in the first cfg_clk cycle after reset, with the address and data in either order
  task automatic first_cycle_writes();
    block_reset("write to GUARD in the first cfg_clk cycle");
    checked_write(ADDR_GUARD, 32'd40, 4'hf, 0, 0);
    read_settings();

    block_reset("write to the upper byte of TIMEOUT, data before address");
    checked_write(ADDR_TIMEOUT, 32'h0000_0d77, 4'b0010, 2, 0);
    checked_read(ADDR_TIMEOUT, 0);

    block_reset("write to TURNAROUND 5, address before data");
    checked_write(ADDR_TURNAROUND + 12'd20, 32'd9, 4'hf, 0, 3);
    checked_read(ADDR_TURNAROUND + 12'd20, 0);

    block_reset("write to PILOT and IRQ_ENABLE back to back");
    checked_write(ADDR_PILOT, 32'h0000_0503, 4'b0011, 0, 0);
    checked_write(ADDR_IRQ_ENABLE, 32'h0000_001f, 4'hf, 0, 0);
    read_settings();

    block_reset("write to an unmapped word");
    checked_write(ADDR_UNMAPPED, 32'hffff_ffff, 4'hf, 0, 0);
    checked_write(ADDR_GUARD + 12'd1, 32'hffff_ffff, 4'hf, 0, 0);
    read_settings();

    block_reset("read in the first cfg_clk cycle");
    checked_read(ADDR_TURNAROUND + 12'd28, 0);
    read_settings();

    // Read and write in the same first cycle
    block_reset("read and write in the first cfg_clk cycle");
    fork
      checked_write(ADDR_TURNAROUND, 32'd7, 4'hf, 0, 0);
      begin
        logic [31:0] data;
        logic [1:0]  response;
        axi_read(ADDR_GUARD, 0, data, response);
        if (data !== 32'd32 || response !== RESP_OKAY) begin
          fault($sformatf("GUARD read %h (%b) beside the first write", data, response));
        end
      end
    join
    checked_read(ADDR_TURNAROUND, 0);
  endtask

  // Write and read back to back, with and without back-pressure on the responses
  task automatic back_to_back();
    logic [11:0] addresses [];
    logic [31:0] values [];
    logic [3:0]  strobes [];
    logic [11:0] reads [];

    addresses = '{ADDR_GUARD, ADDR_TIMEOUT, ADDR_TIMEOUT, ADDR_PILOT, ADDR_PILOT, ADDR_TURNAROUND,
                   ADDR_TURNAROUND + 12'd4, ADDR_TURNAROUND + 12'd8, ADDR_TURNAROUND + 12'd12, ADDR_UNMAPPED,
                   ADDR_TURNAROUND + 12'd16, ADDR_TURNAROUND + 12'd20, ADDR_TURNAROUND + 12'd24,
                   ADDR_TURNAROUND + 12'd28, ADDR_IRQ_ENABLE, ADDR_GUARD};
    values = '{32'd48, 32'h0000_00c8, 32'h0000_0400, 32'h0000_0604, 32'h0000_0302, 32'd10, 32'd11, 32'd12,
               32'd13, 32'h0000_00ff, 32'd14, 32'd15, 32'd16, 32'd17, 32'h0000_001f, 32'd32};
    strobes = '{4'hf, 4'b0001, 4'b0010, 4'b0001, 4'b0010, 4'hf, 4'hf, 4'hf, 4'hf, 4'hf, 4'hf, 4'hf, 4'hf, 4'hf,
                4'hf, 4'hf};
    reads = '{ADDR_GUARD, ADDR_TIMEOUT, ADDR_PILOT, ADDR_TURNAROUND, ADDR_TURNAROUND + 12'd4,
              ADDR_TURNAROUND + 12'd8, ADDR_TURNAROUND + 12'd12, ADDR_TURNAROUND + 12'd16,
              ADDR_TURNAROUND + 12'd20, ADDR_TURNAROUND + 12'd24, ADDR_TURNAROUND + 12'd28, ADDR_IRQ_ENABLE};

    block_reset("back-to-back writes from the first cfg_clk cycle");
    write_burst(addresses, values, strobes);
    read_burst(reads);
    $display("gate_cases: %0d back-to-back writes and %0d reads at %0.3f ns", addresses.size(), reads.size(),
             $realtime);

    b_stall = 3;
    r_stall = 2;
    foreach (values[index]) begin
      values[index] = values[index] ^ 32'h0000_0101;
    end
    write_burst(addresses, values, strobes);
    read_burst(reads);
    b_stall = 0;
    r_stall = 0;
    $display("gate_cases: the same with the write and read responses held back, at %0.3f ns", $realtime);

    // Write and read together
    foreach (values[index]) begin
      values[index] = values[index] ^ 32'h0000_0202;
    end
    fork
      write_burst(addresses, values, strobes);
      read_burst('{ADDR_STATUS, ADDR_ROUNDS, ADDR_CTRL, ADDR_STATUS, ADDR_IRQ_STATUS, ADDR_STATUS});
    join
    read_settings();
    $display("gate_cases: writes and reads together, at %0.3f ns", $realtime);

    // Put the settings back to their reset values for the rounds
    write_burst('{ADDR_GUARD, ADDR_TIMEOUT, ADDR_PILOT, ADDR_TURNAROUND, ADDR_TURNAROUND + 12'd4,
                  ADDR_TURNAROUND + 12'd8, ADDR_TURNAROUND + 12'd12, ADDR_TURNAROUND + 12'd16,
                  ADDR_TURNAROUND + 12'd20, ADDR_TURNAROUND + 12'd24, ADDR_TURNAROUND + 12'd28},
                '{32'd32, 32'd1024, 32'h0000_0401, 32'd16, 32'd16, 32'd16, 32'd16, 32'd16, 32'd16, 32'd16, 32'd16},
                '{4'hf, 4'hf, 4'hf, 4'hf, 4'hf, 4'hf, 4'hf, 4'hf, 4'hf, 4'hf, 4'hf});
    read_settings();
  endtask

  // Start in the first cycle after reset, which is held until the table is ready and then settles through the
  // control bank
  task automatic first_cycle_start();
    logic [31:0] status;
    int          frames_before;
    frames_before = frames;
    block_reset("START in the first cfg_clk cycle");
    last_hold = 1;
    hold_words = 1;
    write_word(ADDR_CTRL, 32'h0000_0001);
    read_word(ADDR_STATUS, status);
    $display("gate_cases: STATUS %08h right after the first START", status);
    write_word(ADDR_IRQ_ENABLE, 32'h0000_001f);
    finish_event("round started in the first cycle", IRQ_DONE, 1'b0);
    wait_frame("round started in the first cycle", frames_before);
  endtask

  // Reset the sample domain at each point of a round and while idle
  task automatic sample_resets();
    int frames_before;

    full_round("round before the idle sample reset", 9, 2);
    sample_reset("between rounds");
    repeat (8) @(posedge cfg_clk);

    start_round("round reset in the guard of turn 0");
    wait (fe_tx_en[0] === 1'b1);
    repeat (2) @(posedge fe_clk);
    sample_reset("in the guard of turn 0");
    finish_event("round reset in the guard", IRQ_ABORT_SMP, 1'b0);

    start_round("round reset in the capture of turn 2");
    wait (fe_tx_en[2] === 1'b1);
    wait (fe_rx_win !== 8'h00);
    repeat (11) @(posedge fe_clk);
    sample_reset("in the capture of turn 2");
    finish_event("round reset in the capture", IRQ_ABORT_SMP, 1'b0);

    start_round("round reset while waiting for the prepare of turn 2");
    wait (fe_tx_en[1] === 1'b1);
    wait (fe_rx_win !== 8'h00);
    wait (fe_rx_win === 8'h00);
    @(posedge fe_clk);
    sample_reset("between turns 1 and 2");
    finish_event("round reset between turns", IRQ_ABORT_SMP, 1'b0);

    // Time out a capture and reset the sample domain in the drain after it
    write_word(ADDR_TIMEOUT, TIMEOUT_SHORT);
    start_round("timeout round reset in its drain");
    wait (fe_tx_en[1] === 1'b1);
    silent = 8'h24;
    wait (fe_rx_win !== 8'h00);
    wait (fe_rx_win === 8'h00);
    silent = 8'h00;
    sample_reset("in the drain after the timeout");
    finish_event("timeout round reset in its drain", IRQ_ABORT_SMP | IRQ_ABORT_TIMEOUT, 1'b1);

    // Time out a capture and let its drain complete
    start_round("timeout round");
    wait (fe_tx_en[3] === 1'b1);
    silent = 8'h81;
    finish_event("timeout round", IRQ_ABORT_TIMEOUT, 1'b0);
    silent = 8'h00;
    write_word(ADDR_TIMEOUT, 32'd1024);

    // Write a start during the sample reset, which holds it until the reset ends
    frames_before = frames;
    fork
      sample_reset("with a START written during it");
      begin
        repeat (2) @(posedge cfg_clk);
        last_hold = 3;
        hold_words = 1;
        start_round("round held in the sample reset");
      end
    join
    finish_event("round held in the sample reset", IRQ_DONE, 1'b0);
    wait_frame("round held in the sample reset", frames_before);
  endtask

  // Switch the rate in the first cycle after reset and between rounds, with a start right behind it, and ask for a
  // switch during a round
  task automatic rate_switches();
    int frames_before;

    block_reset("rate switch to B in the first cfg_clk cycle");
    mode_b = 1'b1;
    write_word(ADDR_CTRL, 32'h0000_0002);
    wait_status(STATUS_RATE_ACTIVE, 1'b1, "RATE_ACTIVE");
    $display("gate_cases: mode B active at %0.3f ns", $realtime);
    write_word(ADDR_IRQ_ENABLE, 32'h0000_001f);
    wait_status(STATUS_TABLE_READY, 1'b1, "TABLE_READY");
    full_round("round in mode B", 40, 1);

    start_round("round in mode B reset in the capture of turn 4");
    wait (fe_tx_en[4] === 1'b1);
    wait (fe_rx_win !== 8'h00);
    repeat (5) @(posedge fe_clk);
    sample_reset("in the capture of turn 4, mode B");
    finish_event("round in mode B reset in the capture", IRQ_ABORT_SMP, 1'b0);

    // Back to A with a START right behind the switch, which is refused
    mode_b = 1'b0;
    write_word(ADDR_CTRL, 32'h0000_0000);
    write_word(ADDR_CTRL, 32'h0000_0001);
    finish_event("START during the switch", IRQ_REFUSED, 1'b0);
    wait_status(STATUS_RATE_ACTIVE, 1'b0, "RATE_ACTIVE");
    $display("gate_cases: mode A active at %0.3f ns", $realtime);

    // Ask for a switch during a round, which is refused
    frames_before = frames;
    last_hold = 20;
    hold_words = 2;
    start_round("round with a refused switch");
    wait (fe_tx_en[1] === 1'b1);
    write_word(ADDR_CTRL, 32'h0000_0002);
    finish_event("switch during a round", IRQ_REFUSED, 1'b0);
    finish_event("round with a refused switch", IRQ_DONE, 1'b0);
    wait_frame("round with a refused switch", frames_before);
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
    rst_n         = 1'b0;
    rst_smp_n     = 1'b1;
    mode_b        = 1'b0;

    first_cycle_writes();
    back_to_back();
    first_cycle_start();
    sample_resets();
    rate_switches();

    $display("gate_cases: %0d frames taken", frames);
    if (failures != 0) begin
      $fatal(1, "gate_cases: FAIL, %0d faults", failures);
    end
    $display("gate_cases: PASS");
    $finish;
  end

  // Stop a hung run
  initial begin
    #400000;
    $fatal(1, "gate_cases: FAIL, time limit reached");
  end

endmodule
