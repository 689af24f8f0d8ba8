// Response memory wrapper

module cal_response_ram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic         ce_q;
  logic         we_q;
  logic         read_q;
  logic [7:0]   addr_q;
  logic [127:0] wdata_q;
  logic [127:0] macro_rdata;

  // Register the request right before the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      ce_q <= req;
      we_q <= req & write;
      read_q <= ce_q & ~we_q;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= addr;
    wdata_q <= wdata;
  end

  fakeram_256x128 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr_q),
    .ce_in   (ce_q),
    .clk     (clk),
    .wd_in   (wdata_q),
    .we_in   (we_q)
  );

  // Register the read data right after the macro
  // The register loads only after a read and then holds, because the
  // macro output is not defined after a write.
  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata <= macro_rdata;
    end
  end

endmodule
