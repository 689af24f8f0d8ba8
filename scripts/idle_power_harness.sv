// Activity window harness
`timescale 1ns/1ps

module idle_power_harness;

  `BENCH_TOP bench ();

  string  dump_file;
  real    dump_from_ns;
  real    dump_to_ns;
  logic [7:0] transmit_before = '0;

  function automatic string mode_name();
    return bench.rate_b_bench ? "B" : "A";
  endfunction

  // Report each rise of a transmit enable, which starts a turn
  always @(bench.dut.fe_tx_en) begin
    if ((bench.dut.fe_tx_en & ~transmit_before) != 0) begin
      $display("harness: transmit rise at %0.1f ns, mode %s", $realtime, mode_name());
    end
    transmit_before = bench.dut.fe_tx_en;
  end

  // Report the last word of each coefficient frame, after which the block waits for the next round
  always @(posedge bench.core_clk) begin
    if (bench.dut.coef_valid && bench.dut.coef_ready && bench.dut.coef_last) begin
      $display("harness: frame ends at %0.1f ns, mode %s", $realtime, mode_name());
    end
  end

  // Report each write and read on the configuration bus
  always @(posedge bench.dut.cfg_clk) begin
    if (bench.dut.s_axi_awvalid && bench.dut.s_axi_awready) begin
      $display("harness: bus write at %0.1f ns", $realtime);
    end
    if (bench.dut.s_axi_arvalid && bench.dut.s_axi_arready) begin
      $display("harness: bus read at %0.1f ns", $realtime);
    end
  end

  // Dump the pins of every cell of the design over one window, then stop
  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", dump_from_ns) || !$value$plusargs("dump_to_ns=%f", dump_to_ns)) begin
        $display("harness: dump_from_ns and dump_to_ns are needed with dump_file");
        $fatal(1);
      end
      #(dump_from_ns);
      $display("harness: dumping %s from %0.1f ns", dump_file, $realtime);
      $dumpfile(dump_file);
      $dumpvars(2, bench.dut);
      #(dump_to_ns - dump_from_ns);
      $dumpflush;
      $display("harness: window closed at %0.1f ns", $realtime);
      $finish;
    end
  end

endmodule
