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

  assign twiddle_wr_en = 1'b0;
  assign twiddle_wr_addr = '0;
  assign twiddle_wr_data = '0;
  assign table_ready = 1'b0;
  assign coef_wr_en = 1'b0;
  assign coef_wr_addr = '0;
  assign coef_wr_data = '0;
  assign coef_writing = 1'b0;
  assign done_toggle = 1'b0;
  assign idle = 1'b1;
  assign rounds = '0;
  assign delay = '0;
  assign phase = '0;
  assign gain = '0;

endmodule
