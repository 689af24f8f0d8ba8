// Leaf clock gate for a register bank

// The enable is computed in the cycle before the edge that it lets through, from registers of the gate's own clock
// and from ports, and the kit's gate latches it while the clock is low. There is no retiming flop, so a bank that
// is enabled in one cycle takes the next edge, as a register with that enable would.
module cal_leaf_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The domain's reset opens the gate, so every flop behind it sees its synchronous reset.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable | !rst_n),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
