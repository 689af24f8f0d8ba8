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
  always_ff @(posedge clk) begin
    enable_retimed <= enable | !rst_n;
  end

  // The domain's reset also opens the gate directly, so every flop behind it takes its synchronous reset at the
  // first edge of the reset, as it would on the ungated root, and once more after the release.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable_retimed | !rst_n),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
