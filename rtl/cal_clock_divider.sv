// Configuration clock divider

module cal_clock_divider (
  input  logic clk,
  input  logic rst_n,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk_div,
  output logic clk_port
);

  logic divider;
  logic divided_n;
  logic scan_n;
  logic test_mode_n;
  logic port_n;

  // Divide the ungated core root by two
  // The asynchronous reset keeps the divided clock low during rst_n, and it runs from the first core edge after.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider <= 1'b0;
    end else begin
      divider <= !divider;
    end
  end

  // Gate the scan clock by test_mode, so that the test mux's scan input stays high in the functional modes
  NAND2xp5_ASAP7_75t_R u_scan_gate (
    .A (clk_scan),
    .B (test_mode),
    .Y (scan_n)
  );

  INVx1_ASAP7_75t_R u_test_invert (
    .A (test_mode),
    .Y (test_mode_n)
  );

  // Block the divided clock in test mode
  NAND2x1p5_ASAP7_75t_R u_func_gate (
    .A (divider),
    .B (test_mode_n),
    .Y (divided_n)
  );

  // Select the scan clock in test mode
  NAND2x1p5_ASAP7_75t_R u_test_mux (
    .A (divided_n),
    .B (scan_n),
    .Y (clk_div)
  );

  // Forward to the cfg_clk port through a pair of inverters
  INVx2_ASAP7_75t_R u_port_buffer (
    .A (clk_div),
    .Y (port_n)
  );

  INVx3_ASAP7_75t_R u_port_driver (
    .A (port_n),
    .Y (clk_port)
  );

endmodule
