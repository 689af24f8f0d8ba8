// 256x128 single-port SRAM model

module fakeram_256x128 (
  rd_out,
  addr_in,
  ce_in,
  clk,
  wd_in,
  we_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              ce_in;
  input              clk;
  input      [127:0] wd_in;
  input              we_in;

  reg [127:0] mem [0:255];

  // Write the whole word, or read it one clock after the address
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
