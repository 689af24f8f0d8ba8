// Single-port memory model, 128 x 64

module fakeram7_128x64 (
  rd_out,
  addr_in,
  ce_in,
  clk,
  wd_in,
  we_in
);

  output reg [63:0] rd_out;
  input      [6:0]  addr_in;
  input             ce_in;
  input             clk;
  input      [63:0] wd_in;
  input             we_in;

  reg [63:0] memory [0:127];

  // Write the whole word or read it
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
