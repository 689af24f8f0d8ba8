// Root clock gate

module cal_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_retimed;

  // Retime the enable beside the gate
  // The domain's reset opens the gate, so every flop behind it sees its synchronous reset.
  always_ff @(posedge clk) begin
    enable_retimed <= enable | !rst_n;
  end

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable_retimed),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
