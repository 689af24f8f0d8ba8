// Capture writer and buffer

module cal_capture (
  input  logic        clk_capture,
  input  logic        rst_smp_n,
  input  logic [31:0] sample,
  input  logic        valid,
  input  logic        window,
  input  logic        arm,
  output logic        full,
  output logic [7:0]  wcount_gray,
  input  logic        clk_corr,
  input  logic        rst_core_n,
  input  logic        read_en,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data
);

  logic        accept;
  logic [7:0]  taken;
  logic [31:0] sample_in;
  logic        valid_in;
  logic [6:0]  index_in;
  logic [31:0] sample_write;
  logic        valid_write;
  logic [6:0]  index_write;
  logic        valid_pin;
  logic [7:0]  wcount;
  logic [7:0]  wcount_next;

  // Accept at most 128 samples per arm while the window is open
  assign accept = valid & window & (arm | ~full);

  // Register the inputs and count the capture
  always_ff @(posedge clk_capture) begin
    if (!rst_smp_n) begin
      valid_in <= 1'b0;
      index_in <= '0;
      taken    <= '0;
      full     <= 1'b0;
    end else begin
      valid_in <= accept;
      index_in <= arm ? 7'd0 : taken[6:0];
      if (arm) begin
        taken <= {7'd0, accept};
        full  <= 1'b0;
      end else if (accept) begin
        taken <= taken + 8'd1;
        full  <= (taken == 8'd127);
      end
    end
  end

  always_ff @(posedge clk_capture) begin
    sample_in <= sample;
  end

  // Place the sample in its word
  always_ff @(posedge clk_capture) begin
    if (!rst_smp_n) begin
      valid_write <= 1'b0;
      index_write <= '0;
    end else begin
      valid_write <= valid_in;
      index_write <= index_in;
    end
  end

  always_ff @(posedge clk_capture) begin
    sample_write <= sample_in;
  end

  cal_capture_ram u_ram (
    .write_clk   (clk_capture),
    .write_rst_n (rst_smp_n),
    .write_en    (valid_write),
    .write_addr  (index_write[6:1]),
    .write_data  ({sample_write, sample_write}),
    .write_mask  (index_write[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}}),
    .read_clk    (clk_corr),
    .read_rst_n  (rst_core_n),
    .read_en     (read_en),
    .read_addr   (read_addr),
    .read_data   (read_data)
  );

  // Count the write in the edge that stores it
  // The Gray register changes at the same edge as the macro write, so a count seen by
  // the correlator never runs ahead of the buffer contents.
  assign wcount_next = wcount + 8'd1;

  always_ff @(posedge clk_capture) begin
    if (!rst_smp_n) begin
      valid_pin   <= 1'b0;
      wcount      <= '0;
      wcount_gray <= '0;
    end else begin
      valid_pin <= valid_write;
      if (valid_pin) begin
        wcount      <= wcount_next;
        wcount_gray <= wcount_next ^ (wcount_next >> 1);
      end
    end
  end

endmodule
