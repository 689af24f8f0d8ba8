// Held data monitor
`timescale 1ns/1fs

module held_data_monitor #(
  parameter string NAME = "held",
  parameter int    WIDTH = 1,
  parameter real   WINDOW_CYCLES = 2.0
) (
  input logic             clk,
  input logic [WIDTH-1:0] d,
  input logic             active,
  input logic             take
);

  int      takes;
  int      changes;
  int      faults;
  real     min_before = 1.0e9;
  real     min_after = 1.0e9;

  logic [WIDTH-1:0] previous;
  realtime          last_change = -1.0e9;
  realtime          last_edge = -1.0e9;
  realtime          last_take = -1.0e9;
  realtime          take_period;
  bit               after_open;

  // Judge each change against the last take
  always @(d) begin
    if (d !== previous && last_change != $realtime) begin
      last_change = $realtime;
      if (active) begin
        changes++;
        if (after_open) begin
          after_open = 1'b0;
          if (($realtime - last_take) / take_period < min_after) begin
            min_after = ($realtime - last_take) / take_period;
          end
          if ($realtime - last_take < WINDOW_CYCLES * take_period) begin
            faults++;
            $error("held_data: %s changed at %0.3f ns, %0.2f cycles after it was taken", NAME, $realtime,
                   ($realtime - last_take) / take_period);
          end
        end
      end
    end
    previous = d;
  end

  // Judge each take against the last change
  always @(posedge clk) begin
    realtime period;

    period = $realtime - last_edge;
    last_edge = $realtime;
    if (active && take) begin
      takes++;
      if (($realtime - last_change) / period < min_before) begin
        min_before = ($realtime - last_change) / period;
      end
      if ($realtime - last_change < WINDOW_CYCLES * period) begin
        faults++;
        $error("held_data: %s taken at %0.3f ns, %0.2f cycles after it changed", NAME, $realtime,
               ($realtime - last_change) / period);
      end
      last_take = $realtime;
      take_period = period;
      after_open = 1'b1;
    end
  end

endmodule
