// Register file model, 64 x 64

module fakeregfile_64x64 (
  rdata_out,
  raddr_in,
  ren_in,
  rclk,
  waddr_in,
  wen_in,
  wclk,
  wdata_in,
  wmask_in
);

  output reg [63:0] rdata_out;
  input      [5:0]  raddr_in;
  input             ren_in;
  input             rclk;
  input      [5:0]  waddr_in;
  input             wen_in;
  input             wclk;
  input      [63:0] wdata_in;
  input      [63:0] wmask_in;

  reg [63:0] memory [0:63];

  // Write the masked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read one edge after the address
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
