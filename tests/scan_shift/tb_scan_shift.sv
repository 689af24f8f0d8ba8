// Scan shift through every chain
`timescale 1ns/1ps

module tb_scan_shift;

  import scan_chains_pkg::*;

  localparam real PERIOD_PLL_A = 0.904;
  localparam real PERIOD_PLL_B = 1.356;
  localparam real PERIOD_SMP_A = 2.035;
  localparam real PERIOD_SMP_B = 4.069;
  localparam real PERIOD_SCAN  = 10.0;

  // Bits checked at each scan output once its chain is full
  localparam int CHECKED = 96;

  logic         clk_pll_a = 1'b0;
  logic         clk_pll_b = 1'b0;
  logic         clk_smp_a = 1'b0;
  logic         clk_smp_b = 1'b0;
  logic         clk_scan  = 1'b0;
  logic         rst_n;
  logic         rst_smp_n;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;
  logic [255:0] fe_sample;
  logic [7:0]   fe_valid;
  wire  [7:0]   fe_tx_en;
  wire  [7:0]   fe_rx_win;
  wire  [63:0]  coef_data;
  wire          coef_valid;
  wire          coef_last;
  logic         coef_ready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  wire          s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  logic         s_axi_rready;
  wire          cfg_irq;
  wire          cfg_clk;

  copepodin_cal dut (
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
    .scan_out      (scan_out),
    .fe_sample     (fe_sample),
    .fe_valid      (fe_valid),
    .fe_tx_en      (fe_tx_en),
    .fe_rx_win     (fe_rx_win),
    .coef_data     (coef_data),
    .coef_valid    (coef_valid),
    .coef_last     (coef_last),
    .coef_ready    (coef_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .cfg_irq       (cfg_irq),
    .cfg_clk       (cfg_clk)
  );

  // Functional sources stay live, the test muxes keep them off the roots
  initial begin
    #0.117;
    forever #(PERIOD_PLL_A / 2) clk_pll_a = !clk_pll_a;
  end

  initial begin
    #0.391;
    forever #(PERIOD_PLL_B / 2) clk_pll_b = !clk_pll_b;
  end

  initial begin
    #0.263;
    forever #(PERIOD_SMP_A / 2) clk_smp_a = !clk_smp_a;
  end

  initial begin
    #1.529;
    forever #(PERIOD_SMP_B / 2) clk_smp_b = !clk_smp_b;
  end

  // A pseudo-random sequence per chain, each from its own seed
  logic [15:0] lfsr [16];
  bit          sent [16][$];

  function automatic bit next_bit(input int chain);
    lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
    return lfsr[chain][0];
  endfunction

  initial begin
    int cycles;
    int longest;
    int failures;
    int first_bad [CHAINS];
    int bad_bits [CHAINS];
    bit expected;

    if (CHAINS != 16) begin
      $fatal(1, "scan_shift: FAIL, the chain list has %0d chains, not 16", CHAINS);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest) begin
        longest = LENGTH[chain];
      end
      lfsr[chain] = 16'hace1 ^ (16'(chain + 1) * 16'h1357);
      first_bad[chain] = -1;
      bad_bits[chain] = 0;
    end
    cycles = longest + CHECKED;
    $display("scan_shift: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);

    // Scan shift mode, functional inputs idle
    test_mode     = 1'b1;
    scan_en       = 1'b1;
    scan_in       = '0;
    rst_n         = 1'b1;
    rst_smp_n     = 1'b1;
    fe_sample     = '0;
    fe_valid      = '0;
    coef_ready    = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_araddr  = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;

    // Shift: inputs change and outputs are read at the falling edge of clk_scan
    // Output bit n leaves chain c after LENGTH[c] rising edges, inverted where INVERTED[c] is set.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD_SCAN / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] && cycle < LENGTH[chain] + CHECKED) begin
          expected = sent[chain][cycle - LENGTH[chain]] ^ INVERTED[chain];
          if (scan_out[chain] !== expected) begin
            if (first_bad[chain] < 0) begin
              first_bad[chain] = cycle;
            end
            bad_bits[chain]++;
          end
        end
        sent[chain].push_back(next_bit(chain));
        scan_in[chain] = sent[chain][cycle];
      end
      clk_scan = 1'b0;
      #(PERIOD_SCAN / 2);
      clk_scan = 1'b1;
      if (cycle % 200 == 199) begin
        $display("scan_shift: %0d of %0d cycles", cycle + 1, cycles);
      end
    end

    // Report each chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (bad_bits[chain] != 0) begin
        failures++;
        $display("scan_shift: chain %2d, %4d flops: %0d of %0d bits wrong, first at cycle %0d", chain, LENGTH[chain],
                 bad_bits[chain], CHECKED, first_bad[chain]);
      end else begin
        $display("scan_shift: chain %2d, %4d flops: %0d bits through", chain, LENGTH[chain], CHECKED);
      end
    end
    $display("FIGURE scan_shift_chains_passed %0d", CHAINS - failures);
    if (failures != 0) begin
      $fatal(1, "scan_shift: FAIL, %0d of %0d chains wrong", failures, CHAINS);
    end
    $display("scan_shift: PASS");
    $finish;
  end

endmodule
