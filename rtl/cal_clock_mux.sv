// Glitch-free clock mux

module cal_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_n,
  input  logic select,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk_out,
  output logic enabled_a,
  output logic enabled_b
);

  logic [1:0] sync_a;
  logic [1:0] sync_b;
  logic       gated_a;
  logic       gated_b;
  logic       clk_muxed;
  logic       test_mode_n;

  // Synchronize the request into source A
  // Each side's request waits for the other side's enable to be off, so the two never overlap.
  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      sync_a <= 2'b11;
    end else begin
      sync_a <= {sync_a[0], !select && !enabled_b};
    end
  end

  // Synchronize the request into source B
  always_ff @(posedge clk_b or negedge rst_n) begin
    if (!rst_n) begin
      sync_b <= 2'b00;
    end else begin
      sync_b <= {sync_b[0], select && !enabled_a};
    end
  end

  assign enabled_a = sync_a[1];
  assign enabled_b = sync_b[1];

  // Gate each source in its low phase
  ICGx1_ASAP7_75t_R u_gate_a (
    .CLK  (clk_a),
    .ENA  (enabled_a),
    .SE   (1'b0),
    .GCLK (gated_a)
  );

  ICGx1_ASAP7_75t_R u_gate_b (
    .CLK  (clk_b),
    .ENA  (enabled_b),
    .SE   (1'b0),
    .GCLK (gated_b)
  );

  OR2x2_ASAP7_75t_R u_combine (
    .A (gated_a),
    .B (gated_b),
    .Y (clk_muxed)
  );

  // Select the scan clock in test mode
  INVx1_ASAP7_75t_R u_test_invert (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_test_mux (
    .A1 (clk_muxed),
    .A2 (test_mode_n),
    .B1 (clk_scan),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
