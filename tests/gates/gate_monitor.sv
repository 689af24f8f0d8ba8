// Open copy beside the gated block
`timescale 1ns/1ps

module gate_monitor #(
  parameter string LABEL = "gates"
) (
  input logic         clk_pll_a,
  input logic         clk_pll_b,
  input logic         clk_smp_a,
  input logic         clk_smp_b,
  input logic         clk_scan,
  input logic         rst_n,
  input logic         rst_smp_n,
  input logic         test_mode,
  input logic         scan_en,
  input logic [15:0]  scan_in,
  input logic [15:0]  scan_out,
  input logic [255:0] fe_sample,
  input logic [7:0]   fe_valid,
  input logic [7:0]   fe_tx_en,
  input logic [7:0]   fe_rx_win,
  input logic [63:0]  coef_data,
  input logic         coef_valid,
  input logic         coef_last,
  input logic         coef_ready,
  input logic [11:0]  s_axi_awaddr,
  input logic         s_axi_awvalid,
  input logic         s_axi_awready,
  input logic [31:0]  s_axi_wdata,
  input logic [3:0]   s_axi_wstrb,
  input logic         s_axi_wvalid,
  input logic         s_axi_wready,
  input logic [1:0]   s_axi_bresp,
  input logic         s_axi_bvalid,
  input logic         s_axi_bready,
  input logic [11:0]  s_axi_araddr,
  input logic         s_axi_arvalid,
  input logic         s_axi_arready,
  input logic [31:0]  s_axi_rdata,
  input logic [1:0]   s_axi_rresp,
  input logic         s_axi_rvalid,
  input logic         s_axi_rready,
  input logic         cfg_irq,
  input logic         cfg_clk
);

  logic [15:0]  open_scan_out;
  logic [7:0]   open_fe_tx_en;
  logic [7:0]   open_fe_rx_win;
  logic [63:0]  open_coef_data;
  logic         open_coef_valid;
  logic         open_coef_last;
  logic         open_awready;
  logic         open_wready;
  logic [1:0]   open_bresp;
  logic         open_bvalid;
  logic         open_arready;
  logic [31:0]  open_rdata;
  logic [1:0]   open_rresp;
  logic         open_rvalid;
  logic         open_cfg_irq;
  logic         open_cfg_clk;

  // Same inputs as the gated block
  copepodin_cal_open open_copy (
    .clk_pll_a     (clk_pll_a),
    .clk_pll_b     (clk_pll_b),
    .clk_smp_a     (clk_smp_a),
    .clk_smp_b     (clk_smp_b),
    .clk_scan      (clk_scan),
    .rst_n         (rst_n),
    .rst_smp_n     (rst_smp_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (open_scan_out),
    .fe_sample     (fe_sample),
    .fe_valid      (fe_valid),
    .fe_tx_en      (open_fe_tx_en),
    .fe_rx_win     (open_fe_rx_win),
    .coef_data     (open_coef_data),
    .coef_valid    (open_coef_valid),
    .coef_last     (open_coef_last),
    .coef_ready    (coef_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (open_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (open_wready),
    .s_axi_bresp   (open_bresp),
    .s_axi_bvalid  (open_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (open_arready),
    .s_axi_rdata   (open_rdata),
    .s_axi_rresp   (open_rresp),
    .s_axi_rvalid  (open_rvalid),
    .s_axi_rready  (s_axi_rready),
    .cfg_irq       (open_cfg_irq),
    .cfg_clk       (open_cfg_clk)
  );

  // Every register behind a gate, written for this pair of instances
  gate_registers u_registers ();

  // Outputs of both copies
  localparam int CORE_OUTPUTS = 14;

  wire [CORE_OUTPUTS-1:0][63:0] gated_core = {64'(scan_out), 64'(coef_data), 64'(coef_valid), 64'(coef_last),
                                              64'(s_axi_awready), 64'(s_axi_wready), 64'(s_axi_bresp),
                                              64'(s_axi_bvalid), 64'(s_axi_arready), 64'(s_axi_rdata),
                                              64'(s_axi_rresp), 64'(s_axi_rvalid), 64'(cfg_irq), 64'(cfg_clk)};
  wire [CORE_OUTPUTS-1:0][63:0] open_core = {64'(open_scan_out), 64'(open_coef_data), 64'(open_coef_valid),
                                             64'(open_coef_last), 64'(open_awready), 64'(open_wready),
                                             64'(open_bresp), 64'(open_bvalid), 64'(open_arready), 64'(open_rdata),
                                             64'(open_rresp), 64'(open_rvalid), 64'(open_cfg_irq),
                                             64'(open_cfg_clk)};
  string core_names [CORE_OUTPUTS] = '{"cfg_clk", "cfg_irq", "s_axi_rvalid", "s_axi_rresp", "s_axi_rdata",
                                       "s_axi_arready", "s_axi_bvalid", "s_axi_bresp", "s_axi_wready",
                                       "s_axi_awready", "coef_last", "coef_valid", "coef_data", "scan_out"};

  longint core_cycles;
  longint sample_cycles;
  int     output_differences;
  bit     output_seen [CORE_OUTPUTS + 2];

  task automatic output_differs(input int index, input string name, input string values);
    output_differences++;
    if (!output_seen[index]) begin
      output_seen[index] = 1'b1;
      $display("MISS: %s: output %s differs at %0.3f ns: %s", LABEL, name, $realtime, values);
    end
  endtask

  // Compare the core, stream and AXI outputs between core edges, and the front-end outputs between sample edges
  always @(negedge open_copy.u_clocks.clk_core) begin
    core_cycles++;
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      if (gated_core[index] !== open_core[index]) begin
        output_differs(index, core_names[index], $sformatf("gated %h, open %h", gated_core[index],
                                                           open_core[index]));
      end
    end
  end

  always @(negedge open_copy.u_clocks.clk_smp) begin
    sample_cycles++;
    if (fe_tx_en !== open_fe_tx_en) begin
      output_differs(CORE_OUTPUTS, "fe_tx_en", $sformatf("gated %h, open %h", fe_tx_en, open_fe_tx_en));
    end
    if (fe_rx_win !== open_fe_rx_win) begin
      output_differs(CORE_OUTPUTS + 1, "fe_rx_win", $sformatf("gated %h, open %h", fe_rx_win, open_fe_rx_win));
    end
  end

  final begin
    $display("%s: compared %0d outputs in %0d core and %0d sample cycles, %0d differences", LABEL,
             CORE_OUTPUTS + 2, core_cycles, sample_cycles, output_differences);
  end

endmodule
