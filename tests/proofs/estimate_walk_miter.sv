// Estimate walk miter

module estimate_walk_miter (
  input logic       clk,
  input logic       rst_n,
  input logic       flush,
  input logic       lane_upper,
  input logic [2:0] phase
);

  logic [2:0] gold_bins;
  logic [2:0] gold_panel;
  logic [2:0] gold_other;
  logic       gold_reading;
  logic       gold_read_go;
  logic       gold_low_other;
  logic [2:0] gold_low;
  logic [2:0] gold_high;
  logic [4:0] gold_index;
  logic       gold_first;
  logic       gold_last;
  logic [2:0] mutant_bins;
  logic [2:0] mutant_panel;
  logic [2:0] mutant_other;
  logic       mutant_reading;
  logic       mutant_read_go;
  logic       mutant_low_other;
  logic [2:0] mutant_low;
  logic [2:0] mutant_high;
  logic [4:0] mutant_index;
  logic       mutant_first;
  logic       mutant_last;
  logic       started = 1'b0;

  estimate_walk u_gold (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush          (flush),
    .lane_upper     (lane_upper),
    .phase          (phase),
    .walk_bins      (gold_bins),
    .walk_panel     (gold_panel),
    .walk_other     (gold_other),
    .walk_reading   (gold_reading),
    .walk_read_go   (gold_read_go),
    .walk_low_other (gold_low_other),
    .walk_low       (gold_low),
    .walk_high      (gold_high),
    .walk_index     (gold_index),
    .walk_first     (gold_first),
    .walk_last      (gold_last)
  );

  estimate_walk_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush          (flush),
    .lane_upper     (lane_upper),
    .phase          (phase),
    .walk_bins      (mutant_bins),
    .walk_panel     (mutant_panel),
    .walk_other     (mutant_other),
    .walk_reading   (mutant_reading),
    .walk_read_go   (mutant_read_go),
    .walk_low_other (mutant_low_other),
    .walk_low       (mutant_low),
    .walk_high      (mutant_high),
    .walk_index     (mutant_index),
    .walk_first     (mutant_first),
    .walk_last      (mutant_last)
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

  // Compare every signal that the rest of the solver reads
  always_comb begin
    if (started) begin
      assert ({gold_bins, gold_panel, gold_other, gold_reading, gold_read_go, gold_low_other, gold_low, gold_high,
               gold_index, gold_first, gold_last}
              == {mutant_bins, mutant_panel, mutant_other, mutant_reading, mutant_read_go, mutant_low_other,
                  mutant_low, mutant_high, mutant_index, mutant_first, mutant_last});
    end
  end

endmodule
