// Correlator lane

module cal_corr_lane #(
  parameter LANES = 4,
  parameter SOURCES = 8 / LANES,
  parameter SELECT_BITS = (SOURCES > 2) ? $clog2(SOURCES) : 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [64*SOURCES-1:0]   sample_word,
  input  logic [SELECT_BITS-1:0]  source_sel,
  input  logic                    half_sel,
  // The lane needs c, d - c and c + d, so d itself (bits 31:16) is left unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]             twiddle,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    sample_valid,
  input  logic                    bin_first,
  input  logic                    bin_last,
  output logic                    result_valid,
  output logic [31:0]             result_re,
  output logic [31:0]             result_im
);

  // Lane register
  logic [64*SOURCES-1:0]   word_lane;
  logic [47:0]             twiddle_lane;
  logic [SELECT_BITS-1:0]  source_lane;
  logic                    half_lane;
  logic                    valid_lane;
  logic                    first_lane;
  logic                    last_lane;

  always_ff @(posedge clk) begin
    word_lane    <= sample_word;
    twiddle_lane <= {twiddle[63:32], twiddle[15:0]};
    source_lane  <= source_sel;
    half_lane    <= half_sel;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_lane <= 1'b0;
      first_lane <= 1'b0;
      last_lane  <= 1'b0;
    end else begin
      valid_lane <= sample_valid;
      first_lane <= sample_valid & bin_first;
      last_lane  <= sample_valid & bin_last;
    end
  end

  // Select the sample and pre-add
  logic [63:0]        word_selected;
  logic [31:0]        sample_selected;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [15:0] twiddle_c;
  logic signed [15:0] twiddle_dmc;
  logic signed [15:0] twiddle_cpd;
  logic signed [16:0] sample_sum;
  logic               valid_pre;
  logic               first_pre;
  logic               last_pre;

  if (SOURCES > 1) begin : g_select
    assign word_selected = word_lane[64*source_lane +: 64];
  end else begin : g_single
    assign word_selected = word_lane[63:0];
  end


  assign sample_selected = half_lane ? word_selected[63:32] : word_selected[31:0];

  always_ff @(posedge clk) begin
    sample_i    <= sample_selected[15:0];
    sample_q    <= sample_selected[31:16];
    sample_sum  <= {sample_selected[15], sample_selected[15:0]} + {sample_selected[31], sample_selected[31:16]};
    twiddle_c   <= twiddle_lane[15:0];
    twiddle_dmc <= twiddle_lane[31:16];
    twiddle_cpd <= twiddle_lane[47:32];
  end

  // Form partial products on the low and high bytes
  logic signed [24:0] k1_low;
  logic signed [24:0] k1_high;
  logic signed [24:0] k2_low;
  logic signed [23:0] k2_high;
  logic signed [24:0] k3_low;
  logic signed [23:0] k3_high;
  logic               valid_mul;
  logic               first_mul;
  logic               last_mul;

  always_ff @(posedge clk) begin
    k1_low  <= twiddle_c * $signed({1'b0, sample_sum[7:0]});
    k1_high <= twiddle_c * $signed(sample_sum[16:8]);
    k2_low  <= sample_i * $signed({1'b0, twiddle_dmc[7:0]});
    k2_high <= sample_i * $signed(twiddle_dmc[15:8]);
    k3_low  <= sample_q * $signed({1'b0, twiddle_cpd[7:0]});
    k3_high <= sample_q * $signed(twiddle_cpd[15:8]);
  end

  // Combine the partial products
  logic signed [32:0] k1;
  logic signed [31:0] k2;
  logic signed [31:0] k3;
  logic               valid_prod;
  logic               first_prod;
  logic               last_prod;

  always_ff @(posedge clk) begin
    k1 <= {k1_high, 8'd0} + {{8{k1_low[24]}}, k1_low};
    k2 <= {k2_high, 8'd0} + {{7{k2_low[24]}}, k2_low};
    k3 <= {k3_high, 8'd0} + {{7{k3_low[24]}}, k3_low};
  end

  // Post-add, with an idle cycle adding zero
  logic signed [33:0] term_re;
  logic signed [33:0] term_im;
  logic               first_term;
  logic               last_term;

  always_ff @(posedge clk) begin
    if (valid_prod) begin
      term_re <= {k1[32], k1} - {{2{k3[31]}}, k3};
      term_im <= {k1[32], k1} + {{2{k2[31]}}, k2};
    end else begin
      term_re <= '0;
      term_im <= '0;
    end
  end

  // Accumulate, loading at the first sample of a bin
  logic signed [40:0] acc_re;
  logic signed [40:0] acc_im;
  logic               last_acc;

  always_ff @(posedge clk) begin
    if (first_term) begin
      acc_re <= {{7{term_re[33]}}, term_re};
      acc_im <= {{7{term_im[33]}}, term_im};
    end else begin
      acc_re <= acc_re + {{7{term_re[33]}}, term_re};
      acc_im <= acc_im + {{7{term_im[33]}}, term_im};
    end
  end

  // Round the bin result
  // Adding 64 carries in from bit 6, and the top two bits drop out of the 32-bit result.
  always_ff @(posedge clk) begin
    if (last_acc) begin
      result_re <= 32'((acc_re[38:6] + 33'd1) >> 1);
      result_im <= 32'((acc_im[38:6] + 33'd1) >> 1);
    end
  end

  // Carry the controls along
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pre    <= 1'b0;
      first_pre    <= 1'b0;
      last_pre     <= 1'b0;
      valid_mul    <= 1'b0;
      first_mul    <= 1'b0;
      last_mul     <= 1'b0;
      valid_prod   <= 1'b0;
      first_prod   <= 1'b0;
      last_prod    <= 1'b0;
      first_term   <= 1'b0;
      last_term    <= 1'b0;
      last_acc     <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      valid_pre    <= valid_lane;
      first_pre    <= first_lane;
      last_pre     <= last_lane;
      valid_mul    <= valid_pre;
      first_mul    <= first_pre;
      last_mul     <= last_pre;
      valid_prod   <= valid_mul;
      first_prod   <= first_mul;
      last_prod    <= last_mul;
      first_term   <= first_prod;
      last_term    <= last_prod;
      last_acc     <= last_term;
      result_valid <= last_acc;
    end
  end

endmodule
