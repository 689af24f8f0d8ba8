// Free response macro

// The read data is left undriven, which the prover takes as a free input of each copy. No read data reaches the
// compared register.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         ce_in,
  input  logic         clk,
  input  logic [127:0] wd_in,
  input  logic         we_in
);

endmodule
