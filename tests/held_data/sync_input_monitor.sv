// Synchronizer input monitor
`timescale 1ns/1fs

module sync_input_monitor #(
  parameter string NAME = "sync",
  parameter int    INDEX = -1,
  parameter int    WIDTH = 1,
  parameter bit    GRAY = 1'b0
) (
  input logic             clk,
  input logic [WIDTH-1:0] d,
  input logic             active,
  input logic             reset_window,
  input logic             load
);

  int      edges;
  int      changes;
  int      reset_changes;
  int      reset_steps;
  int      loads;
  int      faults;
  event    reset_step;

  logic [WIDTH-1:0] previous;
  realtime          change_time [WIDTH];
  int               interval_changes [WIDTH];
  int               interval_reset_changes;
  realtime          last_change = -1.0e9;
  realtime          edge_time [3] = '{-1.0e9, -1.0e9, -1.0e9};
  string            label;

  // Put the index of a generated instance into its name
  initial begin
    label = (INDEX < 0) ? NAME : $sformatf(NAME, INDEX);
  end

  // Count changes per bit, once per time step
  // A change and its return in one time step count as one change, which errs on the strict side.
  always @(d) begin
    for (int index = 0; index < WIDTH; index++) begin
      if (d[index] !== previous[index] && change_time[index] != $realtime) begin
        change_time[index] = $realtime;
        interval_changes[index]++;
        last_change = $realtime;
        if (active) begin
          changes++;
          if (reset_window) begin
            reset_changes++;
            interval_reset_changes++;
          end
        end
      end
    end
    previous = d;
  end

  // Judge the interval that ends at each sampling edge
  always @(posedge clk) begin
    int total;
    int largest;

    total = 0;
    largest = 0;
    for (int index = 0; index < WIDTH; index++) begin
      total += interval_changes[index];
      if (interval_changes[index] > largest) begin
        largest = interval_changes[index];
      end
    end

    if (active) begin
      edges++;
      if (GRAY && total > 1) begin
        if (interval_reset_changes == total) begin
          reset_steps++;
          -> reset_step;
        end else begin
          faults++;
          $error("held_data: %s input changed %0d bits between the sampling edges at %0.3f and %0.3f ns", label,
                 total, edge_time[0], $realtime);
        end
      end
      if (!GRAY && largest > 1) begin
        faults++;
        $error("held_data: %s input bit changed %0d times between the sampling edges at %0.3f and %0.3f ns", label,
               largest, edge_time[0], $realtime);
      end

      // A base load takes the value that the input had two edges back
      if (load) begin
        loads++;
        if (last_change >= edge_time[2]) begin
          faults++;
          $error("held_data: %s input changed at %0.3f ns, within three edges of the base load at %0.3f ns", label,
                 last_change, $realtime);
        end
      end
    end

    for (int index = 0; index < WIDTH; index++) begin
      interval_changes[index] = 0;
    end
    interval_reset_changes = 0;
    edge_time[2] = edge_time[1];
    edge_time[1] = edge_time[0];
    edge_time[0] = $realtime;
  end

endmodule
