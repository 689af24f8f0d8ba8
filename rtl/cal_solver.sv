// Calibration solver

module cal_solver (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         resp_wr_valid,
  input  logic         resp_wr_upper,
  input  logic [7:0]   resp_wr_addr,
  input  logic [127:0] resp_wr_data,

  input  logic         turn_done,
  input  logic [2:0]   turn_index,
  input  logic         round_start,
  input  logic         round_abort,

  output logic         twiddle_wr_en,
  output logic [6:0]   twiddle_wr_addr,
  output logic [63:0]  twiddle_wr_data,
  output logic         table_ready,

  output logic         coef_wr_en,
  output logic [6:0]   coef_wr_addr,
  output logic [63:0]  coef_wr_data,
  output logic         coef_writing,

  output logic         done_toggle,
  output logic         idle,
  output logic [7:0]   rounds,
  output logic [127:0] delay,
  output logic [127:0] phase,
  output logic [127:0] gain
);

  typedef enum logic [2:0] {
    PHASE_TABLE,
    PHASE_IDLE,
    PHASE_ROUND,
    PHASE_ESTIMATE,
    PHASE_FIT,
    PHASE_FINISH
  } solver_phase_t;

  localparam logic [6:0] CORR [16] = '{
    7'd13, 7'd36, 7'd54, 7'd68, 7'd78, 7'd84, 7'd88, 7'd88,
    7'd85, 7'd81, 7'd73, 7'd64, 7'd53, 7'd40, 7'd25, 7'd9
  };

  localparam logic [4:0] PAIR_BASE [8] = '{
    5'd0, 5'd7, 5'd13, 5'd18, 5'd22, 5'd25, 5'd27, 5'd28
  };

  function automatic logic [4:0] leading_one32(input logic [31:0] value);
    logic [4:0] position;
    position = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (value[bit_index]) begin
        position = 5'(bit_index);
      end
    end
    return position;
  endfunction

  function automatic logic [4:0] leading_one20(input logic [19:0] value);
    logic [4:0] position;
    position = '0;
    for (int bit_index = 0; bit_index < 20; bit_index++) begin
      if (value[bit_index]) begin
        position = 5'(bit_index);
      end
    end
    return position;
  endfunction

  solver_phase_t  solver_phase;
  logic           flush;
  logic [3:0]     turns_done;

  logic           lane_upper;
  logic           lane_lower;
  logic           upper_req;
  logic           upper_write;
  logic [7:0]     upper_addr;
  logic [127:0]   upper_wdata;
  logic [127:0]   upper_rdata;
  logic           lower_req;
  logic           lower_write;
  logic [7:0]     lower_addr;
  logic [127:0]   lower_wdata;
  logic [127:0]   lower_rdata;

  logic           cordic_in_valid;
  logic           cordic_in_vector;
  logic [15:0]    cordic_in_angle;
  logic [3:0]     cordic_in_tag;
  logic           cordic_out_valid;
  logic           cordic_out_vector;
  logic [19:0]    cordic_out_x;
  logic [15:0]    cordic_out_y;
  logic [15:0]    cordic_out_angle;
  logic [3:0]     cordic_out_tag;

  // Round control
  assign flush = table_ready & (round_start | round_abort);

  // Twiddle table generation
  logic [7:0]     twiddle_count;
  logic           twiddle_issue;
  logic           twiddle_output;
  logic [6:0]     twiddle_negated;
  logic [15:0]    twiddle_angle;
  logic [15:0]    twiddle_c;
  logic [15:0]    twiddle_d;

  assign twiddle_issue = (solver_phase == PHASE_TABLE) & ~twiddle_count[7];
  assign twiddle_negated = 7'd0 - twiddle_count[6:0];
  assign twiddle_angle = {twiddle_negated, 9'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      twiddle_count <= '0;
    end else if (twiddle_issue) begin
      twiddle_count <= twiddle_count + 8'd1;
    end
  end

  // Write each word with its pre-added sums
  assign twiddle_c = cordic_out_x[15:0];
  assign twiddle_d = cordic_out_y[15:0];

  assign twiddle_output = cordic_out_valid & ~cordic_out_vector & (solver_phase == PHASE_TABLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      twiddle_wr_en <= 1'b0;
      twiddle_wr_addr <= 7'd127;
    end else begin
      twiddle_wr_en <= twiddle_output;
      if (twiddle_output) begin
        twiddle_wr_addr <= twiddle_wr_addr + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    twiddle_wr_data <= {twiddle_c + twiddle_d, twiddle_d - twiddle_c, twiddle_d, twiddle_c};
  end

  // Read both directions of a pair word
  logic [3:0]     pair_turn;
  logic [2:0]     pair_first;
  logic [2:0]     pair_word;
  logic [1:0]     pair_gap;
  logic [3:0]     pair_outstanding;
  logic           pair_work;
  logic           pair_read_go;
  logic [4:0]     pair_index;
  logic [7:0]     pair_addr;
  logic [2:0]     pair_read_valid;
  logic [2:0]     writeback_count;
  logic           writeback_go;
  logic           pairs_complete;

  assign pair_work = (solver_phase == PHASE_ROUND) & ~pair_turn[3] & (pair_turn < turns_done);
  assign pair_read_go = pair_work & (pair_gap == 2'd0) & ~resp_wr_valid & (writeback_count == 3'd0);
  assign pairs_complete = (solver_phase == PHASE_ROUND) & pair_turn[3] & (pair_outstanding == 4'd0);
  assign pair_index = PAIR_BASE[pair_first] + {2'd0, pair_turn[2:0] - pair_first - 3'd1};
  assign pair_addr = {pair_index, pair_word};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pair_turn <= 4'd1;
      pair_first <= '0;
      pair_word <= '0;
      pair_gap <= '0;
    end else if (pair_read_go) begin
      pair_gap <= 2'd3;
      pair_word <= pair_word + 3'd1;
      if (pair_word == 3'd7) begin
        if (pair_first == pair_turn[2:0] - 3'd1) begin
          pair_first <= '0;
          pair_turn <= pair_turn + 4'd1;
        end else begin
          pair_first <= pair_first + 3'd1;
        end
      end
    end else if (pair_gap != 2'd0) begin
      pair_gap <= pair_gap - 2'd1;
    end
  end

  // Count words from read to write-back
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pair_outstanding <= '0;
    end else if (pair_read_go & ~writeback_go) begin
      pair_outstanding <= pair_outstanding + 4'd1;
    end else if (writeback_go & ~pair_read_go) begin
      pair_outstanding <= pair_outstanding - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pair_read_valid <= '0;
    end else begin
      pair_read_valid <= {pair_read_valid[1:0], pair_read_go};
    end
  end

  // Issue four vectoring operations per word
  // Reads are at least four cycles apart, so the registered read data stays
  // in place until the fourth operation has taken it.
  logic           op_busy;
  logic [1:0]     op_index;
  logic           op_fire;
  logic [1:0]     op_select;
  logic [127:0]   op_word;
  logic [63:0]    op_value;

  assign op_fire = pair_read_valid[2] | op_busy;
  assign op_select = pair_read_valid[2] ? 2'd0 : op_index;
  assign op_word = op_select[0] ? lower_rdata : upper_rdata;
  assign op_value = op_select[1] ? op_word[127:64] : op_word[63:0];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      op_busy <= 1'b0;
      op_index <= '0;
    end else if (pair_read_valid[2]) begin
      op_busy <= 1'b1;
      op_index <= 2'd1;
    end else if (op_busy) begin
      op_index <= op_index + 2'd1;
      if (op_index == 2'd3) begin
        op_busy <= 1'b0;
      end
    end
  end

  // Normalise to absolute values
  logic               norm1_valid;
  logic signed [31:0] norm1_re;
  logic signed [31:0] norm1_im;
  logic [31:0]        norm1_bits;
  logic               norm2_valid;
  logic signed [31:0] norm2_re;
  logic signed [31:0] norm2_im;
  logic [3:0]         norm2_shift;
  logic [4:0]         norm_lead;
  logic               norm3_valid;
  logic [17:0]        norm3_x;
  logic [17:0]        norm3_y;
  logic [3:0]         norm3_shift;
  logic [31:0]        op_abs_re;
  logic [31:0]        op_abs_im;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      norm1_valid <= 1'b0;
      norm2_valid <= 1'b0;
      norm3_valid <= 1'b0;
    end else begin
      norm1_valid <= op_fire;
      norm2_valid <= norm1_valid;
      norm3_valid <= norm2_valid;
    end
  end

  assign op_abs_re = op_value[31] ? 32'd0 - op_value[31:0] : op_value[31:0];
  assign op_abs_im = op_value[63] ? 32'd0 - op_value[63:32] : op_value[63:32];

  always_ff @(posedge clk) begin
    norm1_re <= op_value[31:0];
    norm1_im <= op_value[63:32];
    norm1_bits <= op_abs_re | op_abs_im;
  end

  // Shift to 17 magnitude bits
  assign norm_lead = leading_one32(norm1_bits);

  always_ff @(posedge clk) begin
    norm2_re <= norm1_re;
    norm2_im <= norm1_im;
    norm2_shift <= norm_lead[4] ? norm_lead[3:0] : 4'd0;
  end

  always_ff @(posedge clk) begin
    norm3_x <= 18'(norm2_re >>> norm2_shift);
    norm3_y <= 18'(norm2_im >>> norm2_shift);
    norm3_shift <= norm2_shift;
  end

  // Coefficient rotations
  logic [3:0]     coef_panel;
  logic [3:0]     coef_bin;
  logic           coef_running;
  logic [15:0]    coef_theta;
  logic [15:0]    coef_step;
  logic           coef_issue_valid;
  logic [15:0]    coef_issue_angle;
  logic [3:0]     fit_ready;
  logic [15:0]    fit_delay [8];
  logic [15:0]    fit_phase [8];
  logic [15:0]    fit_gain [8];

  // Shared CORDIC
  assign cordic_in_valid = twiddle_issue | norm3_valid | coef_issue_valid;
  assign cordic_in_vector = norm3_valid;
  assign cordic_in_angle = twiddle_issue ? twiddle_angle : coef_issue_angle;

  assign cordic_in_tag = norm3_shift;

  cal_cordic #(
    .TAG_WIDTH (4)
  ) u_cordic (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (flush),
    .in_valid   (cordic_in_valid),
    .in_vector  (cordic_in_vector),
    .in_angle   (cordic_in_angle),
    .in_x       (norm3_x),
    .in_y       (norm3_y),
    .in_tag     (cordic_in_tag),
    .out_valid  (cordic_out_valid),
    .out_vector (cordic_out_vector),
    .out_x      (cordic_out_x),
    .out_y      (cordic_out_y),
    .out_angle  (cordic_out_angle),
    .out_tag    (cordic_out_tag)
  );

  // Log magnitude
  logic           log1_valid;
  logic [19:0]    log1_magnitude;
  logic [4:0]     log1_lead;
  logic           log1_zero;
  logic [15:0]    log1_angle;
  logic [3:0]     log1_shift;
  logic           log2_valid;
  logic [9:0]     log2_fraction;
  logic [5:0]     log2_exponent;
  logic           log2_zero;
  logic [15:0]    log2_angle;
  logic           log3_valid;
  logic [15:0]    log3_value;
  logic [15:0]    log3_angle;
  logic [1:0]     log3_op;
  logic [9:0]     log1_fraction;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      log1_valid <= 1'b0;
      log2_valid <= 1'b0;
      log3_valid <= 1'b0;
    end else begin
      log1_valid <= cordic_out_valid & cordic_out_vector;
      log2_valid <= log1_valid;
      log3_valid <= log2_valid;
    end
  end

  // Find the leading one of M
  always_ff @(posedge clk) begin
    log1_magnitude <= cordic_out_x[19:0];
    log1_lead <= leading_one20(cordic_out_x[19:0]);
    log1_zero <= (cordic_out_x[19:0] == 20'd0);
    log1_angle <= cordic_out_angle;
    log1_shift <= cordic_out_tag;
  end

  // Take the ten bits below it
  assign log1_fraction = 10'({log1_magnitude, 10'd0} >> log1_lead);

  always_ff @(posedge clk) begin
    log2_fraction <= log1_fraction;
    log2_exponent <= 6'(log1_lead) + 6'(log1_shift);
    log2_zero <= log1_zero;
    log2_angle <= log1_angle;
  end

  // Add the table correction
  always_ff @(posedge clk) begin
    log3_value <= log2_zero ? 16'd0 : {log2_exponent, log2_fraction} + 16'(CORR[log2_fraction[9:6]]);
    log3_angle <= log2_angle;
  end

  // Count results in the order U even, L even, U odd, L odd
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      log3_op <= '0;
    end else if (log3_valid) begin
      log3_op <= log3_op + 2'd1;
    end
  end

  // Pair differences and write-back
  logic [15:0]    upper_angle;
  logic [15:0]    upper_log;
  logic           diff_valid;
  logic           diff_odd;
  logic [15:0]    diff_phase;
  logic [15:0]    diff_gain;
  logic [31:0]    even_result;
  logic [63:0]    writeback_fifo [4];
  logic [1:0]     writeback_head;
  logic [1:0]     writeback_tail;
  logic           writeback_push;
  logic [2:0]     writeback_turn;
  logic [2:0]     writeback_first;
  logic [2:0]     writeback_word;
  logic [7:0]     writeback_addr;
  logic [63:0]    writeback_entry;

  always_ff @(posedge clk) begin
    if (log3_valid & ~log3_op[0]) begin
      upper_angle <= log3_angle;
      upper_log <= log3_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      diff_valid <= 1'b0;
    end else begin
      diff_valid <= log3_valid & log3_op[0];
    end
  end

  always_ff @(posedge clk) begin
    diff_phase <= upper_angle - log3_angle;
    diff_gain <= upper_log - log3_value;
    diff_odd <= log3_op[1];
  end

  always_ff @(posedge clk) begin
    if (diff_valid & ~diff_odd) begin
      even_result <= {diff_gain, diff_phase};
    end
  end

  // Follow the read order for the write-back address
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      writeback_turn <= 3'd1;
      writeback_first <= '0;
      writeback_word <= '0;
    end else if (writeback_go) begin
      writeback_word <= writeback_word + 3'd1;
      if (writeback_word == 3'd7) begin
        if (writeback_first == writeback_turn - 3'd1) begin
          writeback_first <= '0;
          writeback_turn <= writeback_turn + 3'd1;
        end else begin
          writeback_first <= writeback_first + 3'd1;
        end
      end
    end
  end

  assign writeback_addr = {PAIR_BASE[writeback_first] + {2'd0, writeback_turn - writeback_first - 3'd1}, writeback_word};

  // Queue the rewritten upper word
  assign writeback_push = diff_valid & diff_odd;
  assign writeback_go = (writeback_count != 3'd0) & ~lane_upper;
  assign writeback_entry = writeback_fifo[writeback_head];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      writeback_head <= '0;
      writeback_tail <= '0;
      writeback_count <= '0;
    end else begin
      if (writeback_push) begin
        writeback_tail <= writeback_tail + 2'd1;
      end
      if (writeback_go) begin
        writeback_head <= writeback_head + 2'd1;
      end
      if (writeback_push & ~writeback_go) begin
        writeback_count <= writeback_count + 3'd1;
      end else if (writeback_go & ~writeback_push) begin
        writeback_count <= writeback_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_push) begin
      writeback_fifo[writeback_tail] <= {diff_gain, diff_phase, even_result};
    end
  end

  // Four entries are enough because lane bursts are at most eight words long
  // and write-backs come at most every fourth cycle.
  writeback_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(writeback_push & (writeback_count == 3'd4) & ~writeback_go));

  // Per-bin panel estimates, one panel at a time
  // Each panel reads the seven pair words that hold it and keeps one sum per
  // bin, so every pair word is read twice for each bin pair.
  logic [2:0]     estimate_bins;
  logic [2:0]     estimate_panel;
  logic [2:0]     estimate_other;
  logic           estimate_reading;
  logic           estimate_read_go;
  logic           estimate_low_other;
  logic [2:0]     estimate_low;
  logic [2:0]     estimate_high;
  logic [4:0]     estimate_index;
  logic           estimate_first;
  logic           estimate_last;
  logic [2:0]     estimate_next;
  logic           estimate_complete;

  logic [2:0]     estimate_read_valid;
  logic [2:0]     estimate_read_low [3];
  logic [2:0]     estimate_read_high [3];
  logic [2:0]     estimate_read_panel [3];
  logic [2:0]     estimate_read_bins [3];
  logic [2:0]     estimate_read_add;
  logic [2:0]     estimate_read_first;
  logic [2:0]     estimate_read_last;

  logic [15:0]    seed [2][8];
  logic           est1_valid;
  logic [2:0]     est1_panel;
  logic [2:0]     est1_bins;
  logic           est1_add;
  logic           est1_first;
  logic           est1_last;
  logic [15:0]    est1_phase [2];
  logic [15:0]    est1_gain [2];
  logic [15:0]    est1_seed_diff [2];
  logic           est2_valid;
  logic [2:0]     est2_panel;
  logic [2:0]     est2_bins;
  logic           est2_add;
  logic           est2_first;
  logic           est2_last;
  logic [15:0]    est2_residual [2];
  logic [15:0]    est2_gain [2];
  logic [19:0]    panel_phase_sum [2];
  logic [19:0]    panel_gain_sum [2];
  logic [19:0]    reference_phase_sum [2];
  logic [19:0]    reference_gain_sum [2];
  logic           est3_valid;
  logic [2:0]     est3_panel;
  logic [2:0]     est3_bins;
  logic           final_valid;
  logic [2:0]     final_panel;
  logic [2:0]     final_bins;
  logic [15:0]    final_phase [2];
  logic [15:0]    final_gain [2];
  logic [1:0]     estimate_pending;
  logic [5:0]     estimate_out_addr;
  logic [15:0]    estimate_out_phase [2];
  logic [15:0]    estimate_out_gain [2];
  logic           estimate_write_go;
  logic [6:0]     estimate_write_addr;
  logic [31:0]    estimate_write_data;

  // Walk panel by panel, the other panel in rising order
  assign estimate_low_other = (estimate_other < estimate_panel);
  assign estimate_low = estimate_low_other ? estimate_other : estimate_panel;
  assign estimate_high = estimate_low_other ? estimate_panel : estimate_other;
  assign estimate_index = PAIR_BASE[estimate_low] + {2'd0, estimate_high - estimate_low - 3'd1};
  assign estimate_first = (estimate_other == ((estimate_panel == 3'd0) ? 3'd1 : 3'd0));
  assign estimate_last = (estimate_other == ((estimate_panel == 3'd7) ? 3'd6 : 3'd7));
  assign estimate_next = (estimate_other + 3'd1 == estimate_panel) ? estimate_other + 3'd2 : estimate_other + 3'd1;
  assign estimate_read_go = (solver_phase == PHASE_ESTIMATE) & estimate_reading & ~lane_upper;

  always_ff @(posedge clk) begin
    if (!rst_n || flush || solver_phase != PHASE_ESTIMATE) begin
      estimate_reading <= 1'b1;
      estimate_bins <= '0;
      estimate_panel <= '0;
      estimate_other <= 3'd1;
    end else if (estimate_read_go) begin
      if (!estimate_last) begin
        estimate_other <= estimate_next;
      end else if (estimate_panel != 3'd7) begin
        estimate_panel <= estimate_panel + 3'd1;
        estimate_other <= '0;
      end else begin
        estimate_panel <= '0;
        estimate_other <= 3'd1;
        estimate_bins <= estimate_bins + 3'd1;
        if (estimate_bins == 3'd7) begin
          estimate_reading <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      estimate_read_valid <= '0;
    end else begin
      estimate_read_valid <= {estimate_read_valid[1:0], estimate_read_go};
    end
  end

  always_ff @(posedge clk) begin
    estimate_read_low[0] <= estimate_low;
    estimate_read_high[0] <= estimate_high;
    estimate_read_panel[0] <= estimate_panel;
    estimate_read_bins[0] <= estimate_bins;
    estimate_read_add <= {estimate_read_add[1:0], ~estimate_low_other};
    estimate_read_first <= {estimate_read_first[1:0], estimate_first};
    estimate_read_last <= {estimate_read_last[1:0], estimate_last};
    for (int stage = 1; stage < 3; stage++) begin
      estimate_read_low[stage] <= estimate_read_low[stage-1];
      estimate_read_high[stage] <= estimate_read_high[stage-1];
      estimate_read_panel[stage] <= estimate_read_panel[stage-1];
      estimate_read_bins[stage] <= estimate_read_bins[stage-1];
    end
  end

  // Take the seeds from panel 0 and difference those of the pair
  // For a pair with panel 0 the seed difference is d itself, so its residual is 0.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      est1_valid <= 1'b0;
      est2_valid <= 1'b0;
      est3_valid <= 1'b0;
      final_valid <= 1'b0;
    end else begin
      est1_valid <= estimate_read_valid[2];
      est2_valid <= est1_valid;
      est3_valid <= est2_valid & est2_last;
      final_valid <= est3_valid;
    end
  end

  always_ff @(posedge clk) begin
    est1_panel <= estimate_read_panel[2];
    est1_bins <= estimate_read_bins[2];
    est1_add <= estimate_read_add[2];
    est1_first <= estimate_read_first[2];
    est1_last <= estimate_read_last[2];
    for (int half = 0; half < 2; half++) begin
      est1_phase[half] <= upper_rdata[64*half +: 16];
      est1_gain[half] <= upper_rdata[64*half+16 +: 16];
      if (estimate_read_low[2] == 3'd0) begin
        est1_seed_diff[half] <= upper_rdata[64*half +: 16];
      end else begin
        est1_seed_diff[half] <= seed[half][estimate_read_low[2]] - seed[half][estimate_read_high[2]];
      end
    end
  end

  // The last panel's seed is read two cycles after its last pair word, while
  // the next bin pair rewrites that seed no earlier than seven reads later.
  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (pairs_complete) begin
        seed[half][0] <= '0;
      end else if (estimate_read_valid[2] & (estimate_read_panel[2] == 3'd0)) begin
        seed[half][estimate_read_high[2]] <= 16'd0 - upper_rdata[64*half +: 16];
      end
    end
  end

  // Residuals against the seeds
  always_ff @(posedge clk) begin
    est2_panel <= est1_panel;
    est2_bins <= est1_bins;
    est2_add <= est1_add;
    est2_first <= est1_first;
    est2_last <= est1_last;
    for (int half = 0; half < 2; half++) begin
      est2_residual[half] <= est1_phase[half] - est1_seed_diff[half];
      est2_gain[half] <= est1_gain[half];
    end
  end

  // Add where the panel is the lower of the pair, subtract where it is the higher
  always_ff @(posedge clk) begin
    if (est2_valid) begin
      for (int half = 0; half < 2; half++) begin
        if (est2_add) begin
          panel_phase_sum[half] <= (est2_first ? 20'd0 : panel_phase_sum[half]) + 20'(signed'(est2_residual[half]));
          panel_gain_sum[half] <= (est2_first ? 20'd0 : panel_gain_sum[half]) + 20'(signed'(est2_gain[half]));
        end else begin
          panel_phase_sum[half] <= (est2_first ? 20'd0 : panel_phase_sum[half]) - 20'(signed'(est2_residual[half]));
          panel_gain_sum[half] <= (est2_first ? 20'd0 : panel_gain_sum[half]) - 20'(signed'(est2_gain[half]));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    est3_panel <= est2_panel;
    est3_bins <= est2_bins;
  end

  // Refer every panel to panel 0, which comes first
  always_ff @(posedge clk) begin
    if (est3_valid & (est3_panel == 3'd0)) begin
      reference_phase_sum <= panel_phase_sum;
      reference_gain_sum <= panel_gain_sum;
    end
  end

  always_ff @(posedge clk) begin
    final_panel <= est3_panel;
    final_bins <= est3_bins;
    for (int half = 0; half < 2; half++) begin
      if (est3_panel == 3'd0) begin
        final_phase[half] <= '0;
        final_gain[half] <= '0;
      end else begin
        final_phase[half] <= 16'(signed'(panel_phase_sum[half] - reference_phase_sum[half]) >>> 3);
        final_gain[half] <= 16'(signed'(panel_gain_sum[half] - reference_gain_sum[half]) >>> 3);
      end
    end
  end

  // Write both bins of the panel to the lower memory
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      estimate_pending <= '0;
    end else if (final_valid) begin
      estimate_pending <= 2'b11;
    end else if (estimate_write_go & estimate_pending[0]) begin
      estimate_pending[0] <= 1'b0;
    end else if (estimate_write_go) begin
      estimate_pending[1] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (final_valid) begin
      estimate_out_addr <= {final_panel, final_bins};
      for (int half = 0; half < 2; half++) begin
        estimate_out_phase[half] <= seed[half][final_panel] + final_phase[half];
        estimate_out_gain[half] <= final_gain[half];
      end
    end
  end

  assign estimate_write_go = (estimate_pending != 2'd0) & ~lane_lower;
  assign estimate_write_addr = {estimate_out_addr, ~estimate_pending[0]};
  assign estimate_write_data = estimate_pending[0] ? {estimate_out_gain[0], estimate_out_phase[0]} :
                                                     {estimate_out_gain[1], estimate_out_phase[1]};

  assign estimate_complete = (solver_phase == PHASE_ESTIMATE) & ~estimate_reading & (estimate_read_valid == 3'd0) &
                             ~est1_valid & ~est2_valid & ~est3_valid & ~final_valid & (estimate_pending == 2'd0);

  // Panel results are at least seven cycles apart and need two write cycles
  estimate_write_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(final_valid & (estimate_pending != 2'd0) & ~estimate_write_go));

  // Unwrap each panel and sum
  logic [7:0]     fit_addr;
  logic           fit_read_go;
  logic [2:0]     fit_read_valid;
  logic [6:0]     fit_read_addr [3];
  logic           fit1_valid;
  logic           fit1_first;
  logic           fit1_last;
  logic [2:0]     fit1_panel;
  logic [15:0]    fit1_step;
  logic [15:0]    fit1_gain;
  logic [15:0]    fit_previous;
  logic           fit2_valid;
  logic           fit2_first;
  logic           fit2_last;
  logic [2:0]     fit2_panel;
  logic [19:0]    fit_unwrapped;
  logic [19:0]    fit_gain_sum;
  logic           fit3_valid;
  logic           fit3_first;
  logic           fit3_last;
  logic [2:0]     fit3_panel;
  logic [23:0]    fit_sum0;
  logic [15:0]    fit3_gain;
  logic [27:0]    fit_prefix_sum;

  assign fit_read_go = (solver_phase == PHASE_FIT) & ~fit_addr[7] & ~lane_lower;

  always_ff @(posedge clk) begin
    if (!rst_n || flush || solver_phase != PHASE_FIT) begin
      fit_addr <= '0;
    end else if (fit_read_go) begin
      fit_addr <= fit_addr + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      fit_read_valid <= '0;
    end else begin
      fit_read_valid <= {fit_read_valid[1:0], fit_read_go};
    end
  end

  always_ff @(posedge clk) begin
    fit_read_addr[0] <= fit_addr[6:0];
    fit_read_addr[1] <= fit_read_addr[0];
    fit_read_addr[2] <= fit_read_addr[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      fit1_valid <= 1'b0;
      fit2_valid <= 1'b0;
      fit3_valid <= 1'b0;
    end else begin
      fit1_valid <= fit_read_valid[2];
      fit2_valid <= fit1_valid;
      fit3_valid <= fit2_valid;
    end
  end

  // Step between neighbouring bins
  always_ff @(posedge clk) begin
    if (fit_read_valid[2]) begin
      fit_previous <= lower_rdata[15:0];
    end
  end

  always_ff @(posedge clk) begin
    fit1_first <= (fit_read_addr[2][3:0] == 4'd0);
    fit1_last <= (fit_read_addr[2][3:0] == 4'd15);
    fit1_panel <= fit_read_addr[2][6:4];
    fit1_step <= lower_rdata[15:0] - ((fit_read_addr[2][3:0] == 4'd0) ? 16'd0 : fit_previous);
    fit1_gain <= lower_rdata[31:16];
  end

  // Unwrapped phase and gain sum
  always_ff @(posedge clk) begin
    fit2_first <= fit1_first;
    fit2_last <= fit1_last;
    fit2_panel <= fit1_panel;
    if (fit1_valid) begin
      fit_unwrapped <= (fit1_first ? 20'd0 : fit_unwrapped) + 20'(signed'(fit1_step));
      fit_gain_sum <= (fit1_first ? 20'd0 : fit_gain_sum) + 20'(signed'(fit1_gain));
    end
  end

  // Sum of u[k]
  always_ff @(posedge clk) begin
    fit3_first <= fit2_first;
    fit3_last <= fit2_last;
    fit3_panel <= fit2_panel;
    fit3_gain <= fit_gain_sum[19:4];
    if (fit2_valid) begin
      fit_sum0 <= (fit2_first ? 24'd0 : fit_sum0) + 24'(signed'(fit_unwrapped));
    end
  end

  // Sum the prefix sums of bins 0 to 14 into Q
  // S1 is then 15 S0 - 2 Q, which needs no multiplier for the weights 2k - 15.
  always_ff @(posedge clk) begin
    if (fit3_valid) begin
      fit_prefix_sum <= (fit3_first ? 28'd0 : fit_prefix_sum) + (fit3_last ? 28'd0 : 28'(signed'(fit_sum0)));
    end
  end

  // Fit delay, phase and gain per panel
  logic                final0_valid;
  logic [2:0]          final0_panel;
  logic signed [23:0]  final0_sum0;
  logic signed [27:0]  final0_prefix;
  logic [15:0]         final0_gain;
  logic                final1_valid;
  logic [2:0]          final1_panel;
  logic signed [29:0]  final1_sum0_times15;
  logic signed [29:0]  final1_prefix_times2;
  logic [15:0]         final1_mean;
  logic [15:0]         final1_gain;
  logic                final2_valid;
  logic [2:0]          final2_panel;
  logic signed [29:0]  final2_slope;
  logic [15:0]         final2_mean;
  logic [15:0]         final2_gain;
  logic                final3_valid;
  logic [2:0]          final3_panel;
  logic signed [31:0]  final3_slope_times3;
  logic [15:0]         final3_mean;
  logic [15:0]         final3_gain;
  logic                final4_valid;
  logic [2:0]          final4_panel;
  logic [15:0]         final4_delay;
  logic [15:0]         final4_mean;
  logic [15:0]         final4_gain;
  logic                final5_valid;
  logic [2:0]          final5_panel;
  logic [15:0]         final5_delay;
  logic [15:0]         final5_delay_times15;
  logic [15:0]         final5_mean;
  logic [15:0]         final5_gain;
  logic [16:0]         final_delay_wide;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      final0_valid <= 1'b0;
      final1_valid <= 1'b0;
      final2_valid <= 1'b0;
      final3_valid <= 1'b0;
      final4_valid <= 1'b0;
      final5_valid <= 1'b0;
    end else begin
      final0_valid <= fit3_valid & fit3_last;
      final1_valid <= final0_valid;
      final2_valid <= final1_valid;
      final3_valid <= final2_valid;
      final4_valid <= final3_valid;
      final5_valid <= final4_valid;
    end
  end

  // Take the panel's sums as its last bin leaves the loop
  always_ff @(posedge clk) begin
    final0_panel <= fit3_panel;
    final0_sum0 <= fit_sum0;
    final0_prefix <= fit_prefix_sum;
    final0_gain <= fit3_gain;
  end

  always_ff @(posedge clk) begin
    final1_panel <= final0_panel;
    final1_sum0_times15 <= (30'(final0_sum0) <<< 4) - 30'(final0_sum0);
    final1_prefix_times2 <= 30'(final0_prefix) <<< 1;
    final1_mean <= final0_sum0[19:4];
    final1_gain <= final0_gain;
  end

  // S1, then S1 x 771 as 3 S1 x 257
  always_ff @(posedge clk) begin
    final2_panel <= final1_panel;
    final2_slope <= final1_sum0_times15 - final1_prefix_times2;
    final2_mean <= final1_mean;
    final2_gain <= final1_gain;
  end

  always_ff @(posedge clk) begin
    final3_panel <= final2_panel;
    final3_slope_times3 <= 32'(final2_slope) + (32'(final2_slope) <<< 1);
    final3_mean <= final2_mean;
    final3_gain <= final2_gain;
  end

  always_ff @(posedge clk) begin
    final4_panel <= final3_panel;
    final4_delay <= 16'((final3_slope_times3 + (final3_slope_times3 >>> 8)) >>> 11);
    final4_mean <= final3_mean;
    final4_gain <= final3_gain;
  end

  assign final_delay_wide = 17'(signed'(final4_delay));

  always_ff @(posedge clk) begin
    final5_panel <= final4_panel;
    final5_delay <= final4_delay;
    final5_delay_times15 <= 16'(((final_delay_wide << 4) - final_delay_wide) >> 1);
    final5_mean <= final4_mean;
    final5_gain <= final4_gain;
  end

  always_ff @(posedge clk) begin
    if (final5_valid) begin
      fit_delay[final5_panel] <= final5_delay;
      fit_phase[final5_panel] <= final5_mean - final5_delay_times15;
      fit_gain[final5_panel] <= final5_gain;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush || solver_phase != PHASE_FIT) begin
      fit_ready <= '0;
    end else if (final5_valid) begin
      fit_ready <= fit_ready + 4'd1;
    end
  end

  // Coefficient rotations, one panel after its fit
  always_ff @(posedge clk) begin
    if (!rst_n || flush || solver_phase != PHASE_FIT) begin
      coef_panel <= '0;
      coef_bin <= '0;
      coef_running <= 1'b0;
    end else if (coef_running) begin
      coef_bin <= coef_bin + 4'd1;
      if (coef_bin == 4'd15) begin
        coef_running <= 1'b0;
        coef_panel <= coef_panel + 4'd1;
      end
    end else if (~coef_panel[3] & (fit_ready > coef_panel)) begin
      coef_running <= 1'b1;
      coef_bin <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_running) begin
      coef_theta <= coef_theta + coef_step;
    end else begin
      coef_theta <= fit_phase[coef_panel[2:0]];
      coef_step <= fit_delay[coef_panel[2:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      coef_issue_valid <= 1'b0;
    end else begin
      coef_issue_valid <= coef_running;
    end
  end

  always_ff @(posedge clk) begin
    coef_issue_angle <= 16'd0 - coef_theta;
  end

  // Coefficient words
  logic           coef1_valid;
  logic [15:0]    coef1_x;
  logic [15:0]    coef1_y;
  logic [6:0]     coef1_addr;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      coef1_valid <= 1'b0;
      coef_wr_en <= 1'b0;
    end else begin
      coef1_valid <= cordic_out_valid & ~cordic_out_vector & (solver_phase == PHASE_FIT);
      coef_wr_en <= coef1_valid;
    end
  end

  always_ff @(posedge clk) begin
    coef1_x <= cordic_out_x[15:0];
    coef1_y <= cordic_out_y[15:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      coef1_addr <= '0;
    end else if (coef1_valid) begin
      coef1_addr <= coef1_addr + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    coef_wr_addr <= coef1_addr;
    coef_wr_data <= {rounds, 1'b0, coef1_addr[6:4], coef1_addr[3:0], 16'd0 - fit_gain[coef1_addr[6:4]], coef1_y, coef1_x};
  end

  // Response memories, lane writes first
  assign lane_upper = resp_wr_valid & resp_wr_upper;
  assign lane_lower = resp_wr_valid & ~resp_wr_upper;

  always_comb begin
    upper_req = 1'b1;
    upper_write = 1'b1;
    upper_addr = resp_wr_addr;
    upper_wdata = resp_wr_data;
    if (!lane_upper) begin
      upper_req = writeback_go | pair_read_go | estimate_read_go;
      upper_write = writeback_go;
      upper_addr = writeback_go ? writeback_addr : estimate_read_go ? {estimate_index, estimate_bins} : pair_addr;
      upper_wdata = {32'd0, writeback_entry[63:32], 32'd0, writeback_entry[31:0]};
    end
  end

  always_comb begin
    lower_req = 1'b1;
    lower_write = 1'b1;
    lower_addr = resp_wr_addr;
    lower_wdata = resp_wr_data;
    if (!lane_lower) begin
      lower_req = pair_read_go | estimate_write_go | fit_read_go;
      lower_write = estimate_write_go;
      lower_addr = estimate_write_go ? {1'b0, estimate_write_addr} : fit_read_go ? {1'b0, fit_addr[6:0]} : pair_addr;
      lower_wdata = {96'd0, estimate_write_data};
    end
  end

  cal_response_ram u_resp_upper (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (upper_req),
    .write (upper_write),
    .addr  (upper_addr),
    .wdata (upper_wdata),
    .rdata (upper_rdata)
  );

  cal_response_ram u_resp_lower (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (lower_req),
    .write (lower_write),
    .addr  (lower_addr),
    .wdata (lower_wdata),
    .rdata (lower_rdata)
  );

  // Phase sequence
  // The solver reports idle two cycles after the done event, so that the
  // coefficient stream shows busy before a new start can be accepted.
  logic [1:0]     finish_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solver_phase <= PHASE_TABLE;
      table_ready <= 1'b0;
      idle <= 1'b0;
      turns_done <= '0;
      coef_writing <= 1'b0;
      finish_count <= '0;
    end else if (round_abort & table_ready) begin
      solver_phase <= PHASE_IDLE;
      idle <= 1'b1;
      coef_writing <= 1'b0;
    end else if (round_start & table_ready) begin
      solver_phase <= PHASE_ROUND;
      idle <= 1'b0;
      turns_done <= '0;
      coef_writing <= 1'b0;
    end else begin
      case (solver_phase)
        PHASE_TABLE: begin
          if (twiddle_wr_en & (twiddle_wr_addr == 7'd127)) begin
            solver_phase <= PHASE_IDLE;
            table_ready <= 1'b1;
            idle <= 1'b1;
          end
        end
        PHASE_ROUND: begin
          if (turn_done) begin
            turns_done <= {1'b0, turn_index} + 4'd1;
          end
          if (pairs_complete) begin
            solver_phase <= PHASE_ESTIMATE;
          end
        end
        PHASE_ESTIMATE: begin
          if (estimate_complete) begin
            solver_phase <= PHASE_FIT;
            coef_writing <= 1'b1;
          end
        end
        PHASE_FIT: begin
          if (coef_wr_en & (coef_wr_addr == 7'd127)) begin
            solver_phase <= PHASE_FINISH;
            finish_count <= '0;
          end
        end
        PHASE_FINISH: begin
          finish_count <= finish_count + 2'd1;
          if (finish_count == 2'd2) begin
            solver_phase <= PHASE_IDLE;
            idle <= 1'b1;
            coef_writing <= 1'b0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Turns end only inside a round
  turn_in_round : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    turn_done |-> (solver_phase == PHASE_ROUND));

  // Results, round count and done event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rounds <= '0;
      done_toggle <= 1'b0;
      delay <= '0;
      phase <= '0;
      gain <= '0;
    end else if ((solver_phase == PHASE_FINISH) & (finish_count == 2'd0)) begin
      rounds <= rounds + 8'd1;
      done_toggle <= ~done_toggle;
      for (int panel = 0; panel < 8; panel++) begin
        delay[16*panel +: 16] <= fit_delay[panel];
        phase[16*panel +: 16] <= fit_phase[panel];
        gain[16*panel +: 16] <= fit_gain[panel];
      end
    end
  end

endmodule
