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
  logic divider_buffered;
  logic test_mode_n;

  // Divide the ungated core root by two
  // The asynchronous reset keeps the divided clock low during rst_n, and it runs from the first core edge after.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider <= 1'b0;
    end else begin
      divider <= !divider;
    end
  end

  // Define the generated clock on this buffer
  BUFx4_ASAP7_75t_R u_buffer (
    .A (divider),
    .Y (divider_buffered)
  );

  // Select the scan clock in test mode
  INVx1_ASAP7_75t_R u_test_invert (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_test_mux (
    .A1 (divider_buffered),
    .A2 (test_mode_n),
    .B1 (clk_scan),
    .B2 (test_mode),
    .Y  (clk_div)
  );

  // Forward to the cfg_clk port
  BUFx4_ASAP7_75t_R u_port_buffer (
    .A (clk_div),
    .Y (clk_port)
  );

endmodule
