// Correlator control

module cal_corr_ctrl #(
  parameter LANES = 4,
  parameter PASSES = 8 / LANES,
  parameter SELECT_BITS = (PASSES > 2) ? $clog2(PASSES) : 1
) (
  input  logic                   clk,
  input  logic                   clk_corr,
  input  logic                   rst_n,
  input  logic                   test_enable,

  // Configuration
  input  logic                   cfg_start_toggle,
  input  logic                   rate_active,
  input  logic [7:0]             guard,
  input  logic [6:0]             pilot_base,
  input  logic [6:0]             pilot_step,
  output logic                   busy,
  output logic                   start_pending,
  output logic                   abort_toggle,
  output logic [2:0]             abort_cause,
  output logic [7:0]             late_panels,
  output logic                   smp_reset,

  // Sample domain
  input  logic                   smp_reset_n,
  input  logic                   sched_abort_toggle,
  input  logic [1:0]             sched_abort_cause,
  input  logic [7:0]             sched_late_panels,
  input  logic [63:0]            capture_wcount_gray,
  output logic                   start_toggle,
  output logic                   prepare_toggle,
  output logic                   release_toggle,

  // Capture read ports
  output logic [7:0]             capture_read_en,
  output logic [5:0]             capture_read_addr,

  // Lanes
  output logic [LANES-1:0]       lane_sample_valid,
  output logic                   lane_bin_first,
  output logic                   lane_bin_last,
  output logic                   lane_half_sel,
  output logic [SELECT_BITS-1:0] lane_source_sel,
  output logic [63:0]            lane_twiddle,
  input  logic [LANES-1:0]       lane_result_valid,
  input  logic [32*LANES-1:0]    lane_result_re,
  input  logic [32*LANES-1:0]    lane_result_im,

  // Solver
  input  logic                   twiddle_wr_en,
  input  logic [6:0]             twiddle_wr_addr,
  input  logic [63:0]            twiddle_wr_data,
  input  logic                   table_ready,
  input  logic                   solver_idle,
  input  logic                   solver_done_toggle,
  output logic                   resp_wr_valid,
  output logic                   resp_wr_upper,
  output logic [7:0]             resp_wr_addr,
  output logic [127:0]           resp_wr_data,
  output logic                   turn_done,
  output logic [2:0]             turn_index,
  output logic                   round_start,
  output logic                   round_abort,

  // Clock gates
  output logic                   corr_clk_en,
  output logic                   solver_clk_en
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_WAKE = 2'd1;
  localparam logic [1:0] STATE_RUN  = 2'd2;
  localparam logic [1:0] STATE_TAIL = 2'd3;

  // The gated branch needs three edges to open and the count synchronizers two more
  // before the bases can be taken, so a start waits this many cycles.
  localparam logic [3:0] WAKE_CYCLES = 4'd7;
  localparam logic [3:0] HOLD_CYCLES = 4'd8;

  // A sample reset in a round stops the correlator at once, and then waits this many cycles, and one more, for an
  // abort that the scheduler decided before it. The scheduler sends that abort at its first edge in the reset, and
  // the abort synchronizer can see it up to one sample cycle and two core cycles after the reset synchronizer, which
  // is five core cycles in mode B.
  localparam logic [3:0] REPORT_WAIT = 4'd7;

  // ---------------------------------------------------------------------------
  // Always-on part on clk
  // ---------------------------------------------------------------------------

  logic       start_seen;
  logic       start_event;
  logic       smp_reset_sync_n;
  logic       abort_sync;
  logic       abort_seen;
  logic       abort_event;
  logic       done_seen;
  logic       done_event;
  logic [1:0] state;
  logic [3:0] wake_count;
  logic       go;
  logic       stop;
  logic       reset_wait;
  logic       startable;
  logic       correlation_done;

  // Detect the start request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
    end else begin
      start_seen <= cfg_start_toggle;
    end
  end

  assign start_event = cfg_start_toggle ^ start_seen;

  // Synchronize the sample reset and the abort event
  cal_sync #(.WIDTH(1), .STAGES(2)) u_smp_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (smp_reset_n),
    .q     (smp_reset_sync_n)
  );

  cal_sync #(.WIDTH(1), .STAGES(2)) u_abort_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sched_abort_toggle),
    .q     (abort_sync)
  );

  assign smp_reset = ~smp_reset_sync_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_seen <= 1'b0;
      done_seen  <= 1'b0;
    end else begin
      abort_seen <= abort_sync;
      done_seen  <= solver_done_toggle;
    end
  end

  assign abort_event = abort_sync ^ abort_seen;
  assign done_event  = solver_done_toggle ^ done_seen;

  // Sequence the round
  assign startable        = table_ready & smp_reset_sync_n;
  assign correlation_done = turn_done & (turn_index == 3'd7);

  // Gate the round state between rounds
  // In IDLE the state changes only on a start event or a pending start, and its pulses clear one cycle after they
  // were set. The enable comes from the core root's own registers and the start toggle of clk_cfg, whose edges
  // fall after the core edge that the gate has already passed.
  logic state_clk_en;
  logic clk_state;

  assign state_clk_en = start_event || start_pending || state != STATE_IDLE || go || stop || round_start ||
                        round_abort;

  cal_leaf_gate u_state_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (state_clk_en),
    .test_enable (test_enable),
    .gated_clk   (clk_state)
  );

  always_ff @(posedge clk_state) begin
    if (!rst_n) begin
      state         <= STATE_IDLE;
      start_pending <= 1'b0;
      wake_count    <= '0;
      reset_wait    <= 1'b0;
      go            <= 1'b0;
      stop          <= 1'b0;
      round_start   <= 1'b0;
      round_abort   <= 1'b0;
      start_toggle  <= 1'b0;
      abort_toggle  <= 1'b0;
      abort_cause   <= '0;
      late_panels   <= '0;
    end else begin
      go          <= 1'b0;
      stop        <= 1'b0;
      round_start <= 1'b0;
      round_abort <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (start_event || start_pending) begin
            if (startable) begin
              state         <= STATE_WAKE;
              start_pending <= 1'b0;
              wake_count    <= WAKE_CYCLES;
            end else begin
              start_pending <= 1'b1;
            end
          end
        end
        STATE_WAKE: begin
          if (!smp_reset_sync_n) begin
            state        <= STATE_IDLE;
            round_abort  <= 1'b1;
            abort_toggle <= ~abort_toggle;
            abort_cause  <= 3'b100;
          end else if (wake_count == 4'd0) begin
            state        <= STATE_RUN;
            go           <= 1'b1;
            round_start  <= 1'b1;
            start_toggle <= ~start_toggle;
          end else begin
            wake_count <= wake_count - 4'd1;
          end
        end
        STATE_RUN: begin
          if (abort_event) begin
            state        <= STATE_IDLE;
            stop         <= 1'b1;
            round_abort  <= 1'b1;
            reset_wait   <= 1'b0;
            abort_toggle <= ~abort_toggle;
            abort_cause  <= {1'b0, sched_abort_cause};
            if (sched_abort_cause[0]) begin
              late_panels <= sched_late_panels;
            end
          end else if (reset_wait && wake_count == 4'd0) begin
            state        <= STATE_IDLE;
            stop         <= 1'b1;
            round_abort  <= 1'b1;
            reset_wait   <= 1'b0;
            abort_toggle <= ~abort_toggle;
            abort_cause  <= 3'b100;
          end else if (reset_wait) begin
            wake_count <= wake_count - 4'd1;
          end else if (!smp_reset_sync_n) begin
            stop       <= 1'b1;
            reset_wait <= 1'b1;
            wake_count <= REPORT_WAIT;
          end else if (correlation_done) begin
            state <= STATE_TAIL;
          end
        end
        default: begin
          if (done_event) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  assign busy = (state != STATE_IDLE);

  // Hold the gate enables
  logic       corr_need;
  logic       solver_need;
  logic [3:0] corr_hold;
  logic [3:0] solver_hold;

  assign corr_need   = start_pending | (state == STATE_WAKE) | (state == STATE_RUN) | ~table_ready;
  assign solver_need = ~table_ready | (state != STATE_IDLE) | ~solver_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_hold     <= HOLD_CYCLES;
      solver_hold   <= HOLD_CYCLES;
      corr_clk_en   <= 1'b1;
      solver_clk_en <= 1'b1;
    end else begin
      if (corr_need) begin
        corr_hold <= HOLD_CYCLES;
      end else if (corr_hold != 4'd0) begin
        corr_hold <= corr_hold - 4'd1;
      end
      if (solver_need) begin
        solver_hold <= HOLD_CYCLES;
      end else if (solver_hold != 4'd0) begin
        solver_hold <= solver_hold - 4'd1;
      end
      corr_clk_en   <= corr_need | (corr_hold != 4'd0);
      solver_clk_en <= solver_need | (solver_hold != 4'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencing datapath on clk_corr
  // ---------------------------------------------------------------------------

  // Synchronize the write counts
  logic [7:0][7:0] count_gray;
  logic [7:0][7:0] count;
  logic [7:0][7:0] base;
  logic [7:0][7:0] written;

  for (genvar b = 0; b < 8; b++) begin : g_count
    cal_sync #(.WIDTH(8), .STAGES(2)) u_count_sync (
      .clk   (clk_corr),
      .rst_n (rst_n),
      .d     (capture_wcount_gray[8*b +: 8]),
      .q     (count_gray[b])
    );

    always_comb begin
      count[b][7] = count_gray[b][7];
      for (int bit_index = 6; bit_index >= 0; bit_index--) begin
        count[b][bit_index] = count[b][bit_index+1] ^ count_gray[b][bit_index];
      end
    end

    always_ff @(posedge clk_corr) begin
      written[b] <= count[b] - base[b];
    end
  end

  // Prepare offset ceil((G - 2) x r) in core cycles, scaled by four
  logic [7:0]  guard_margin;
  logic [11:0] prepare_scaled;
  logic [9:0]  prepare_offset;
  logic [10:0] prepare_at;

  assign guard_margin   = (guard > 8'd2) ? guard - 8'd2 : 8'd0;
  assign prepare_scaled = rate_active ? {guard_margin, 3'd0} + {1'b0, guard_margin, 2'd0}
                                      : {guard_margin, 3'd0} + {4'd0, guard_margin} + 12'd3;

  always_ff @(posedge clk_corr) begin
    prepare_offset <= 10'(prepare_scaled >> 2);
    prepare_at     <= 11'd1920 - {1'b0, prepare_offset};
  end

  // Sequencer state
  logic                   running;
  logic [2:0]             turn;
  logic [SELECT_BITS-1:0] pass;
  logic [3:0]             bin;
  logic [6:0]             sample;
  logic [6:0]             tone;
  logic [6:0]             twiddle_addr;
  logic [6:0]             tone_base;
  logic [6:0]             tone_step;
  logic [10:0]            prepare_position;
  logic [1:0]             settle;

  logic [7:0]             pass_buffers;
  logic [7:0]             active_buffers;
  logic [LANES-1:0]       active_lanes;
  logic [7:0]             ready_buffers;
  logic                   issue;
  logic                   last_sample;
  logic                   last_bin;
  logic                   last_pass;

  // Find the buffers of this pass
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      pass_buffers[b] = ((b / LANES) == int'(pass));
    end
    active_buffers = pass_buffers & ~(8'd1 << turn);
    for (int l = 0; l < LANES; l++) begin
      active_lanes[l] = (int'(pass) * LANES + l) != int'(turn);
    end
  end

  // Stall the first bin until the word is complete
  // A count of at least (n | 1) + 1 written samples is the same as written / 2 > n / 2.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      ready_buffers[b] = written[b][7:1] > {1'b0, sample[6:1]};
    end
  end

  assign last_sample = (sample == 7'd127);
  assign last_bin    = (bin == 4'd15);
  assign last_pass   = (int'(pass) == PASSES - 1);
  assign issue       = running & (settle == 2'd0) & ((bin != 4'd0) | (&(ready_buffers | ~active_buffers)));

  // Step the sample, bin, pass and turn
  always_ff @(posedge clk_corr) begin
    if (!rst_n) begin
      running          <= 1'b0;
      turn             <= '0;
      pass             <= '0;
      bin              <= '0;
      sample           <= '0;
      tone             <= '0;
      twiddle_addr     <= '0;
      tone_base        <= '0;
      tone_step        <= '0;
      prepare_position <= '0;
      settle           <= '0;
      base             <= '0;
      prepare_toggle   <= 1'b0;
      release_toggle   <= 1'b0;
    end else if (go) begin
      running          <= 1'b1;
      turn             <= '0;
      pass             <= '0;
      bin              <= '0;
      sample           <= '0;
      tone             <= pilot_base;
      twiddle_addr     <= '0;
      tone_base        <= pilot_base;
      tone_step        <= pilot_step;
      prepare_position <= prepare_at;
      settle           <= 2'd2;
      base             <= count;
    end else if (stop) begin
      running <= 1'b0;
    end else begin
      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
      if (issue) begin
        sample       <= sample + 7'd1;
        twiddle_addr <= last_sample ? 7'd0 : twiddle_addr + tone;

        // Send the events in the last pass of turns 0 to 6
        if (last_pass && turn != 3'd7) begin
          if ({bin, sample} == prepare_position) begin
            prepare_toggle <= ~prepare_toggle;
          end
          if (last_bin && sample == 7'd0) begin
            release_toggle <= ~release_toggle;
          end
        end

        if (last_sample) begin
          if (!last_bin) begin
            bin  <= bin + 4'd1;
            tone <= tone + tone_step;
          end else begin
            bin  <= '0;
            tone <= tone_base;
            if (!last_pass) begin
              pass <= pass + 1'b1;
            end else begin
              pass   <= '0;
              turn   <= turn + 3'd1;
              settle <= 2'd2;
              for (int b = 0; b < 8; b++) begin
                if (b != int'(turn)) begin
                  base[b] <= base[b] + 8'd128;
                end
              end
              if (turn == 3'd7) begin
                running <= 1'b0;
              end
            end
          end
        end
      end
    end
  end

  // Issue the reads
  logic [6:0]             twiddle_read_addr;
  logic                   twiddle_read_en;
  logic [LANES-1:0]       issue_valid;
  logic                   issue_first;
  logic                   issue_last;
  logic                   issue_half;
  logic [SELECT_BITS-1:0] issue_source;

  always_ff @(posedge clk_corr) begin
    if (!rst_n || stop) begin
      capture_read_en <= '0;
      twiddle_read_en <= 1'b0;
      issue_valid     <= '0;
    end else begin
      capture_read_en <= issue ? active_buffers : 8'd0;
      twiddle_read_en <= issue;
      issue_valid     <= issue ? active_lanes : '0;
    end
  end

  always_ff @(posedge clk_corr) begin
    capture_read_addr <= sample[6:1];
    twiddle_read_addr <= twiddle_addr;
    issue_first       <= (sample == 7'd0);
    issue_last        <= last_sample;
    issue_half        <= sample[0];
    issue_source      <= pass;
  end

  cal_twiddle_ram u_twiddle_ram (
    .clk        (clk_corr),
    .rst_n      (rst_n),
    .read_en    (twiddle_read_en),
    .read_addr  (twiddle_read_addr),
    .read_data  (lane_twiddle),
    .write_en   (twiddle_wr_en),
    .write_addr (twiddle_wr_addr),
    .write_data (twiddle_wr_data)
  );

  // Delay the lane controls to meet the read data
  // Capture and twiddle reads both take three cycles from the issue register: macro pin
  // register, macro, and the register after the macro.
  logic [1:0][LANES-1:0]       delay_valid;
  logic [1:0]                  delay_first;
  logic [1:0]                  delay_last;
  logic [1:0]                  delay_half;
  logic [1:0][SELECT_BITS-1:0] delay_source;

  always_ff @(posedge clk_corr) begin
    if (!rst_n || stop) begin
      delay_valid       <= '0;
      lane_sample_valid <= '0;
    end else begin
      delay_valid[0]    <= issue_valid;
      delay_valid[1]    <= delay_valid[0];
      lane_sample_valid <= delay_valid[1];
    end
  end

  always_ff @(posedge clk_corr) begin
    delay_first[0]  <= issue_first;
    delay_first[1]  <= delay_first[0];
    lane_bin_first  <= delay_first[1];
    delay_last[0]   <= issue_last;
    delay_last[1]   <= delay_last[0];
    lane_bin_last   <= delay_last[1];
    delay_half[0]   <= issue_half;
    delay_half[1]   <= delay_half[0];
    lane_half_sel   <= delay_half[1];
    delay_source[0] <= issue_source;
    delay_source[1] <= delay_source[0];
    lane_source_sel <= delay_source[1];
  end

  // Tag the bin whose result is due
  logic                   expecting;
  logic [2:0]             tag_turn;
  logic [SELECT_BITS-1:0] tag_pass;
  logic [3:0]             tag_bin;
  logic                   tag_turn_end;
  logic                   result_arrived;

  assign result_arrived = expecting & (|lane_result_valid);

  always_ff @(posedge clk_corr) begin
    if (!rst_n || stop) begin
      expecting <= 1'b0;
    end else if (issue && last_sample) begin
      expecting <= 1'b1;
    end else if (result_arrived) begin
      expecting <= 1'b0;
    end
  end

  always_ff @(posedge clk_corr) begin
    if (issue && last_sample) begin
      tag_turn     <= turn;
      tag_pass     <= pass;
      tag_bin      <= bin;
      tag_turn_end <= last_bin & last_pass;
    end
  end

  // Keep the even bin of every lane
  logic [LANES-1:0][63:0] even_result;

  always_ff @(posedge clk_corr) begin
    if (result_arrived && !tag_bin[0]) begin
      for (int l = 0; l < LANES; l++) begin
        even_result[l] <= {lane_result_im[32*l +: 32], lane_result_re[32*l +: 32]};
      end
    end
  end

  // Drain one lane word per cycle after every odd bin
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  logic                 draining;
  logic [LANE_BITS-1:0] drain_lane;
  logic                 drain_finish;
  logic [2:0]           drain_buffer;
  logic [2:0]           pair_low;
  logic [2:0]           pair_high;
  logic [4:0]           pair_offset;
  logic [4:0]           pair_index;

  assign drain_buffer = 3'(int'(tag_pass) * LANES + int'(drain_lane));
  assign pair_low     = (tag_turn < drain_buffer) ? tag_turn : drain_buffer;
  assign pair_high    = (tag_turn < drain_buffer) ? drain_buffer : tag_turn;

  always_comb begin
    case (pair_low)
      3'd0:    pair_offset = 5'd0;
      3'd1:    pair_offset = 5'd7;
      3'd2:    pair_offset = 5'd13;
      3'd3:    pair_offset = 5'd18;
      3'd4:    pair_offset = 5'd22;
      3'd5:    pair_offset = 5'd25;
      default: pair_offset = 5'd27;
    endcase
  end

  assign pair_index = pair_offset + {2'd0, pair_high} - {2'd0, pair_low} - 5'd1;

  always_ff @(posedge clk_corr) begin
    if (!rst_n || stop) begin
      draining      <= 1'b0;
      drain_lane    <= '0;
      drain_finish  <= 1'b0;
      resp_wr_valid <= 1'b0;
      turn_done     <= 1'b0;
      turn_index    <= '0;
    end else begin
      drain_finish <= 1'b0;
      turn_done    <= drain_finish;
      if (drain_finish) begin
        turn_index <= tag_turn;
      end
      if (result_arrived && tag_bin[0]) begin
        draining   <= 1'b1;
        drain_lane <= '0;
      end
      resp_wr_valid <= draining & (drain_buffer != tag_turn);
      if (draining) begin
        drain_lane <= drain_lane + 1'b1;
        if (int'(drain_lane) == LANES - 1) begin
          draining     <= 1'b0;
          drain_finish <= tag_turn_end;
        end
      end
    end
  end

  always_ff @(posedge clk_corr) begin
    resp_wr_upper <= tag_turn < drain_buffer;
    resp_wr_addr  <= {pair_index, tag_bin[3:1]};
    resp_wr_data  <= {lane_result_im[32*drain_lane +: 32], lane_result_re[32*drain_lane +: 32], even_result[drain_lane]};
  end

endmodule
