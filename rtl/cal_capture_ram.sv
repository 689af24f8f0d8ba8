// Capture buffer memory

module cal_capture_ram (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_en,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_en,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data
);

  logic        write_en_pin;
  logic [5:0]  write_addr_pin;
  logic [63:0] write_data_pin;
  logic [63:0] write_mask_pin;
  logic        read_en_pin;
  logic [5:0]  read_addr_pin;
  logic [63:0] read_data_pin;

  // Register the write pins
  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_en_pin <= 1'b0;
    end else begin
      write_en_pin <= write_en;
    end
  end

  always_ff @(posedge write_clk) begin
    write_addr_pin <= write_addr;
    write_data_pin <= write_data;
    write_mask_pin <= write_mask;
  end

  // Register the read pins
  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_en_pin <= 1'b0;
    end else begin
      read_en_pin <= read_en;
    end
  end

  always_ff @(posedge read_clk) begin
    read_addr_pin <= read_addr;
  end

  fakeregfile_64x64 u_macro (
    .rdata_out (read_data_pin),
    .raddr_in  (read_addr_pin),
    .ren_in    (read_en_pin),
    .rclk      (read_clk),
    .waddr_in  (write_addr_pin),
    .wen_in    (write_en_pin),
    .wclk      (write_clk),
    .wdata_in  (write_data_pin),
    .wmask_in  (write_mask_pin)
  );

  // Register the read data beside the macro
  always_ff @(posedge read_clk) begin
    read_data <= read_data_pin;
  end

endmodule
