// Twiddle memory

module cal_twiddle_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_en,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_en,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data
);

  logic        enable_pin;
  logic        write_pin;
  logic [6:0]  addr_pin;
  logic [63:0] data_pin;
  logic [63:0] read_data_pin;

  // Register the pins, write first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_pin <= 1'b0;
      write_pin  <= 1'b0;
    end else begin
      enable_pin <= read_en | write_en;
      write_pin  <= write_en;
    end
  end

  always_ff @(posedge clk) begin
    addr_pin <= write_en ? write_addr : read_addr;
    data_pin <= write_data;
  end

  fakeram7_128x64 u_macro (
    .rd_out  (read_data_pin),
    .addr_in (addr_pin),
    .ce_in   (enable_pin),
    .clk     (clk),
    .wd_in   (data_pin),
    .we_in   (write_pin)
  );

  // Register the read data beside the macro
  always_ff @(posedge clk) begin
    read_data <= read_data_pin;
  end

endmodule
