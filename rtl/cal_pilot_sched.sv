// Pilot scheduler

module cal_pilot_sched (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_top_n,
  input  logic        test_enable,

  input  logic        start_toggle,
  input  logic        prepare_toggle,
  input  logic        release_toggle,

  input  logic [7:0]  guard,
  input  logic [15:0] timeout,
  input  logic [63:0] turnaround,

  input  logic [7:0]  capture_full,

  output logic [7:0]  fe_tx_en,
  output logic [7:0]  fe_rx_win,
  output logic [7:0]  capture_arm,
  output logic        abort_toggle,
  output logic [1:0]  abort_cause,
  output logic [7:0]  late_panels,
  output logic        capture_clk_en
);

  typedef enum logic [2:0] {
    IDLE,
    GUARD,
    CAPTURE,
    WAIT_PREPARE,
    DRAIN
  } state_t;

  // Cycles from closing the windows until the last write has left the capture pipeline
  localparam logic [2:0] DRAIN_CYCLES = 3'd5;
  localparam logic [3:0] GATE_HOLD = 4'd8;
  localparam logic [1:0] CAUSE_TIMEOUT = 2'b01;
  localparam logic [1:0] CAUSE_LATE_RELEASE = 2'b10;

  logic [2:0]  event_sync;
  logic [2:0]  event_history;
  logic        start_event;
  logic        prepare_event;
  logic        release_event;

  state_t      state;
  state_t      state_next;
  logic [2:0]  turn;
  logic [7:0]  guard_set;
  logic [15:0] timeout_set;
  logic [63:0] turnaround_set;
  logic [7:0]  guard_elapsed;
  logic [7:0]  tx_delay;
  logic [15:0] capture_elapsed;
  logic [7:0]  window;
  logic [7:0]  window_next;
  logic [7:0]  tx_enable;
  logic        release_seen;
  logic        prepare_seen;
  logic [2:0]  drain_count;
  logic [3:0]  gate_hold;
  logic        strobe;
  logic        late_release;
  logic        timed_out;
  logic [2:0]  turn_next;
  logic        round_clk_en;
  logic        clk_round;

  // Synchronize the core events
  // The synchronizer sees only rst_n, and the history reloads during the sample reset, so leaving it makes no
  // event and a toggle that arrives in it is absorbed.
  cal_sync #(
    .WIDTH (3)
  ) u_event_sync (
    .clk   (clk),
    .rst_n (rst_top_n),
    .d     ({release_toggle, prepare_toggle, start_toggle}),
    .q     (event_sync)
  );

  always_ff @(posedge clk) begin
    event_history <= event_sync;
  end

  assign start_event = rst_n && event_sync[0] != event_history[0];
  assign prepare_event = rst_n && event_sync[1] != event_history[1];
  assign release_event = rst_n && event_sync[2] != event_history[2];

  // Decide the turn's milestones
  assign turn_next = turn + 3'd1;
  assign strobe = state == GUARD && guard_elapsed == guard_set;
  assign late_release = strobe && turn != 3'd0 && !release_seen && !release_event;
  // Ignore a full flag left from the last turn in the arming cycle
  assign window_next = window & ~(capture_full & ~capture_arm);
  assign timed_out = state == CAPTURE && capture_elapsed == timeout_set && window_next != 8'd0;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start_event) begin
          state_next = GUARD;
        end
      end
      GUARD: begin
        if (late_release) begin
          state_next = DRAIN;
        end else if (strobe) begin
          state_next = CAPTURE;
        end
      end
      CAPTURE: begin
        if (timed_out) begin
          state_next = DRAIN;
        end else if (window_next == 8'd0) begin
          state_next = turn == 3'd7 ? IDLE : WAIT_PREPARE;
        end
      end
      WAIT_PREPARE: begin
        if (prepare_event || prepare_seen) begin
          state_next = GUARD;
        end
      end
      DRAIN: begin
        if (drain_count == DRAIN_CYCLES) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Gate the round registers between rounds
  // The round state, the settings' copies, the timers and the abort report change only while the scheduler is out
  // of IDLE, in the cycle that a start event is detected, or when a release event is noted. The gate opens in that
  // cycle, so that the edge that leaves IDLE passes, and closes once the state is back in IDLE, which the drain
  // countdown reaches at its end. The synchronizers, their edge history and the capture gate's enable and hold
  // countdown stay on the sample root, because the capture gate must still close after the round. The sample
  // reset opens the gate, and rst_top_n never falls without it.
  assign round_clk_en = start_event || release_event || state != IDLE;

  cal_leaf_gate u_round_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (round_clk_en),
    .test_enable (test_enable),
    .gated_clk   (clk_round)
  );

  // Round state
  always_ff @(posedge clk_round) begin
    if (!rst_n) begin
      state <= IDLE;
      turn <= '0;
      guard_set <= '0;
      timeout_set <= '0;
      turnaround_set <= '0;
      guard_elapsed <= '0;
      tx_delay <= '0;
      capture_elapsed <= '0;
      window <= '0;
      tx_enable <= '0;
      capture_arm <= '0;
      release_seen <= 1'b0;
      prepare_seen <= 1'b0;
      drain_count <= '0;
    end else begin
      state <= state_next;
      capture_arm <= '0;

      if (release_event) begin
        release_seen <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (start_event) begin
            turn <= '0;
            guard_set <= guard;
            timeout_set <= timeout;
            turnaround_set <= turnaround;
            guard_elapsed <= '0;
            tx_delay <= guard - turnaround[7:0];
            release_seen <= 1'b0;
            prepare_seen <= 1'b0;
          end
        end

        GUARD: begin
          guard_elapsed <= guard_elapsed + 8'd1;
          if (guard_elapsed == tx_delay) begin
            tx_enable[turn] <= 1'b1;
          end
          if (late_release) begin
            tx_enable <= '0;
            drain_count <= '0;
          end else if (strobe) begin
            tx_enable[turn] <= 1'b1;
            window <= ~(8'd1 << turn);
            capture_arm <= ~(8'd1 << turn);
            capture_elapsed <= '0;
            release_seen <= 1'b0;
          end
        end

        CAPTURE: begin
          capture_elapsed <= capture_elapsed + 16'd1;
          if (prepare_event) begin
            prepare_seen <= 1'b1;
          end
          if (timed_out) begin
            window <= '0;
            tx_enable <= '0;
            drain_count <= '0;
          end else begin
            window <= window_next;
            if (window_next == 8'd0) begin
              tx_enable <= '0;
            end
          end
        end

        WAIT_PREPARE: begin
          if (prepare_event || prepare_seen) begin
            turn <= turn_next;
            guard_elapsed <= '0;
            tx_delay <= guard_set - turnaround_set[8*turn_next +: 8];
            prepare_seen <= 1'b0;
          end
        end

        DRAIN: begin
          drain_count <= drain_count + 3'd1;
        end

        default: begin
        end
      endcase
    end
  end

  // Report an abort once the writes have drained
  // These registers see only rst_top_n. A sample reset in the drain sends the decided abort at once, since the
  // round state is cleared at the same edge, and a sample reset at any other time makes no abort event.
  always_ff @(posedge clk_round) begin
    if (!rst_top_n) begin
      abort_toggle <= 1'b0;
      abort_cause <= '0;
      late_panels <= '0;
    end else begin
      if (rst_n && late_release) begin
        abort_cause <= CAUSE_LATE_RELEASE;
        late_panels <= '0;
      end
      if (rst_n && timed_out) begin
        abort_cause <= CAUSE_TIMEOUT;
        late_panels <= window_next;
      end
      if (state == DRAIN && (drain_count == DRAIN_CYCLES || !rst_n)) begin
        abort_toggle <= !abort_toggle;
      end
    end
  end

  // Keep the capture clock on through the round and a few cycles after
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_hold <= '0;
      capture_clk_en <= 1'b0;
    end else begin
      if (state_next != IDLE) begin
        gate_hold <= GATE_HOLD;
      end else if (gate_hold != 4'd0) begin
        gate_hold <= gate_hold - 4'd1;
      end
      capture_clk_en <= state_next != IDLE || gate_hold != 4'd0;
    end
  end

  // Drop the front-end controls at once in reset
  assign fe_tx_en = rst_n ? tx_enable : 8'd0;
  assign fe_rx_win = rst_n ? window : 8'd0;

endmodule
