// Pipelined CORDIC

module cal_cordic #(
  parameter TAG_WIDTH = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 flush,

  input  logic                 in_valid,
  input  logic                 in_vector,
  input  logic [15:0]          in_angle,
  input  logic [17:0]          in_x,
  input  logic [17:0]          in_y,
  input  logic [TAG_WIDTH-1:0] in_tag,

  output logic                 out_valid,
  output logic                 out_vector,
  output logic [19:0]          out_x,
  output logic [15:0]          out_y,
  output logic [15:0]          out_angle,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam STAGES = 16;

  localparam logic [15:0] ATAN [STAGES] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1, 16'd1, 16'd0
  };

  localparam logic signed [20:0] ROTATION_START = 21'sd9949;

  logic                        valid [STAGES+1];
  logic                        vector [STAGES+1];
  logic signed [20:0]          x [STAGES+1];
  logic signed [20:0]          y [STAGES+1];
  logic [15:0]                 z [STAGES+1];
  logic [TAG_WIDTH-1:0]        tag [STAGES+1];

  logic                        flip;
  logic signed [20:0]          start_x;
  logic signed [20:0]          start_y;
  logic signed [20:0]          vector_x;
  logic signed [20:0]          vector_y;

  // Fold the start into the right half plane
  assign flip = in_vector ? in_x[17] : (in_angle[15] ^ in_angle[14]);
  assign start_x = 21'(signed'(in_x));
  assign start_y = 21'(signed'(in_y));
  assign vector_x = flip ? -start_x : start_x;
  assign vector_y = flip ? -start_y : start_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid[0] <= 1'b0;
    end else begin
      valid[0] <= in_valid & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    vector[0] <= in_vector;
    tag[0] <= in_tag;
    if (in_vector) begin
      x[0] <= vector_x;
      y[0] <= vector_y;
      z[0] <= flip ? 16'h8000 : 16'h0000;
    end else begin
      x[0] <= flip ? -ROTATION_START : ROTATION_START;
      y[0] <= '0;
      z[0] <= {in_angle[15] ^ flip, in_angle[14:0]};
    end
  end

  // Unrolled micro-rotations, one per stage
  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    logic               positive;
    logic signed [20:0] x_shift;
    logic signed [20:0] y_shift;

    assign positive = vector[i] ? y[i][20] : ~z[i][15];
    assign x_shift = x[i] >>> i;
    assign y_shift = y[i] >>> i;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[i+1] <= 1'b0;
      end else begin
        valid[i+1] <= valid[i] & ~flush;
      end
    end

    always_ff @(posedge clk) begin
      vector[i+1] <= vector[i];
      tag[i+1] <= tag[i];
      if (positive) begin
        x[i+1] <= x[i] - y_shift;
        y[i+1] <= y[i] + x_shift;
        z[i+1] <= z[i] - ATAN[i];
      end else begin
        x[i+1] <= x[i] + y_shift;
        y[i+1] <= y[i] - x_shift;
        z[i+1] <= z[i] + ATAN[i];
      end
    end
  end

  assign out_valid = valid[STAGES];
  assign out_vector = vector[STAGES];
  // Rotation results fit in 16 bits and magnitudes in 20
  assign out_x = x[STAGES][19:0];
  assign out_y = y[STAGES][15:0];
  assign out_angle = z[STAGES];
  assign out_tag = tag[STAGES];

endmodule
