// Solver pair difference miter

module diff_valid_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         resp_wr_valid,
  input  logic         resp_wr_upper,
  input  logic [7:0]   resp_wr_addr,
  input  logic [127:0] resp_wr_data,
  input  logic         turn_done,
  input  logic [2:0]   turn_index,
  input  logic         round_start,
  input  logic         round_abort,

  // Cut points, read by both copies
  input  logic         flush,
  input  logic         pair_work,
  input  logic         rotation_valid
);

  logic started = 1'b0;

  cal_solver u_gold (
    .clk           (clk),
    .rst_n         (rst_n),
    .resp_wr_valid (resp_wr_valid),
    .resp_wr_upper (resp_wr_upper),
    .resp_wr_addr  (resp_wr_addr),
    .resp_wr_data  (resp_wr_data),
    .turn_done     (turn_done),
    .turn_index    (turn_index),
    .round_start   (round_start),
    .round_abort   (round_abort)
  );

  cal_solver_mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .resp_wr_valid (resp_wr_valid),
    .resp_wr_upper (resp_wr_upper),
    .resp_wr_addr  (resp_wr_addr),
    .resp_wr_data  (resp_wr_data),
    .turn_done     (turn_done),
    .turn_index    (turn_index),
    .round_start   (round_start),
    .round_abort   (round_abort)
  );

  // Start both copies from the solver reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Compare the one register whose next state differs between the copies
  always_comb begin
    if (started) begin
      assert (u_gold.diff_valid == u_mutant.diff_valid);
    end
  end

endmodule
