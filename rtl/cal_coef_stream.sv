// Coefficient memory and stream

module cal_coef_stream (
  input  logic        clk,
  input  logic        clk_stream,
  input  logic        clk_coefmem,
  input  logic        rst_n,

  input  logic        coef_wr_en,
  input  logic [6:0]  coef_wr_addr,
  input  logic [63:0] coef_wr_data,
  input  logic        coef_writing,
  input  logic        done_toggle,

  input  logic        coef_ready,
  output logic [63:0] coef_data,
  output logic        coef_valid,
  output logic        coef_last,

  output logic        stream_busy,
  output logic        coefmem_clk_en,
  output logic        stream_clk_en
);

  // Clocks
  // clk is the core root's always-on branch: it clocks the done handshake and the enables of both gates, with
  // their hold counter, so that none of them freezes behind a gate that it controls. Every other register runs on
  // clk_stream, whose root gate opens while the solver writes the coefficients, three edges after coef_writing
  // rises and long before the done event, and closes eight cycles after the last word has been taken.

  localparam int BUFFER_DEPTH = 4;

  logic        done_seen;
  logic        frame_active;
  logic [2:0]  wake_count;
  logic        awake;
  logic [7:0]  read_addr;
  logic        read_go;
  logic [2:0]  read_valid;
  logic [2:0]  reserved;
  logic [63:0] memory_rdata;
  logic [63:0] buffer [BUFFER_DEPTH];
  logic [1:0]  buffer_head;
  logic [1:0]  buffer_tail;
  logic [2:0]  buffer_count;
  logic        buffer_push;
  logic        output_load;
  logic        output_taken;
  logic [6:0]  output_count;
  logic [3:0]  hold_count;

  // Start a frame on each done event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= 1'b0;
    end else if (!frame_active && done_toggle != done_seen) begin
      done_seen <= done_toggle;
    end
  end

  always_ff @(posedge clk_stream) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      wake_count <= '0;
    end else if (!frame_active) begin
      if (done_toggle != done_seen) begin
        frame_active <= 1'b1;
        wake_count <= '0;
      end
    end else begin
      if (!awake) begin
        wake_count <= wake_count + 3'd1;
      end
      if (output_taken & coef_last) begin
        frame_active <= 1'b0;
      end
    end
  end

  assign stream_busy = frame_active;

  // Keep the memory clock running while it is written or read, and the stream clock from the solver's
  // coefficient phase until the frame is over
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
      coefmem_clk_en <= 1'b0;
      stream_clk_en <= 1'b0;
    end else begin
      if (coef_writing | frame_active) begin
        hold_count <= 4'd8;
      end else if (hold_count != 4'd0) begin
        hold_count <= hold_count - 4'd1;
      end
      coefmem_clk_en <= coef_writing | frame_active | (hold_count != 4'd0);
      stream_clk_en <= coef_writing | frame_active | (hold_count != 4'd0) | (done_toggle != done_seen);
    end
  end

  // Read ahead while the buffer has room
  // The first read waits four cycles after the frame starts, so that the
  // retimed gate enable has opened the memory clock.
  assign awake = (wake_count == 3'd4);
  assign read_go = frame_active & awake & ~read_addr[7] & (reserved < 3'(BUFFER_DEPTH)) & ~coef_wr_en;

  always_ff @(posedge clk_stream) begin
    if (!rst_n || !frame_active) begin
      read_addr <= '0;
    end else if (read_go) begin
      read_addr <= read_addr + 8'd1;
    end
  end

  always_ff @(posedge clk_stream) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[1:0], read_go};
    end
  end

  always_ff @(posedge clk_stream) begin
    if (!rst_n) begin
      reserved <= '0;
    end else if (read_go & ~output_load) begin
      reserved <= reserved + 3'd1;
    end else if (output_load & ~read_go) begin
      reserved <= reserved - 3'd1;
    end
  end

  // Coefficient memory, written by the solver and read for the frame
  cal_coef_ram u_coef_ram (
    .clk   (clk_coefmem),
    .rst_n (rst_n),
    .req   (coef_wr_en | read_go),
    .write (coef_wr_en),
    .addr  (coef_wr_en ? coef_wr_addr : read_addr[6:0]),
    .wdata (coef_wr_data),
    .rdata (memory_rdata)
  );

  // Buffer the read data
  assign buffer_push = read_valid[2];
  assign output_load = (buffer_count != 3'd0) & (~coef_valid | coef_ready);
  assign output_taken = coef_valid & coef_ready;

  always_ff @(posedge clk_stream) begin
    if (!rst_n) begin
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
    end else begin
      if (buffer_push) begin
        buffer_tail <= buffer_tail + 2'd1;
      end
      if (output_load) begin
        buffer_head <= buffer_head + 2'd1;
      end
      if (buffer_push & ~output_load) begin
        buffer_count <= buffer_count + 3'd1;
      end else if (output_load & ~buffer_push) begin
        buffer_count <= buffer_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk_stream) begin
    if (buffer_push) begin
      buffer[buffer_tail] <= memory_rdata;
    end
  end

  buffer_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(buffer_push & (buffer_count == 3'(BUFFER_DEPTH)) & ~output_load));

  // The solver writes the memory only between frames
  write_between_frames : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(coef_wr_en & frame_active));

  // Stream registers, held until taken
  always_ff @(posedge clk_stream) begin
    if (!rst_n) begin
      coef_data <= '0;
      coef_valid <= 1'b0;
      coef_last <= 1'b0;
      output_count <= '0;
    end else if (output_load) begin
      coef_data <= buffer[buffer_head];
      coef_valid <= 1'b1;
      coef_last <= (output_count == 7'd127);
      output_count <= output_count + 7'd1;
    end else if (output_taken) begin
      coef_valid <= 1'b0;
      coef_last <= 1'b0;
    end
  end

endmodule
