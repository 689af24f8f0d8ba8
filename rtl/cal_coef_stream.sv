// Coefficient memory and stream

module cal_coef_stream (
  input  logic        clk,
  input  logic        clk_coefmem,
  input  logic        rst_n,

  input  logic        coef_wr_en,
  input  logic [6:0]  coef_wr_addr,
  input  logic [63:0] coef_wr_data,
  input  logic        coef_writing,
  input  logic        done_toggle,

  input  logic        coef_ready,
  output logic [63:0] coef_data,
  output logic        coef_valid,
  output logic        coef_last,

  output logic        stream_busy,
  output logic        coefmem_clk_en
);

  assign coef_data = '0;
  assign coef_valid = 1'b0;
  assign coef_last = 1'b0;
  assign stream_busy = 1'b0;
  assign coefmem_clk_en = 1'b0;

endmodule
