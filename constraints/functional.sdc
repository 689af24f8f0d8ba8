# Functional clocks and ports, for either rate

# Rate selection
# Hold the idle side of both root muxes off, which leaves one source on each root. The selected side's enable is
# left free because OpenSTA passes no clock edge through an ICG cell whose enable is held at 1.
set_case_analysis 0 [get_pins "u_clocks.u_core_mux.u_gate_$idle_side/ENA u_clocks.u_smp_mux.u_gate_$idle_side/ENA"]

# Configuration clock
# Define clk_cfg on the test mux after the divider register, because a clock on the register's own output stops
# the tree builder.
create_generated_clock -name clk_cfg -divide_by 2 \
  -source [get_pins u_clocks.u_divider.divider*/CLK] -master_clock $core_clock \
  [get_pins u_clocks.u_divider.u_test_mux/Y]

# Forward clk_cfg on its port, which the bus on the north edge is timed against
create_generated_clock -name cfg_clk -divide_by 1 \
  -source [get_pins u_clocks.u_divider.u_test_mux/Y] -master_clock clk_cfg \
  [get_ports cfg_clk]

set_clock_uncertainty -setup $cfg_uncertainty [get_clocks {clk_cfg cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk_cfg cfg_clk}]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# Front end, west edge
set sample [at_mean_arrival $sample_clock]
set fe_inputs [get_ports {fe_sample[*] fe_valid[*]}]
set fe_outputs [get_ports {fe_tx_en[*] fe_rx_win[*]}]
set_input_delay {*}$sample -max $fe_input_max $fe_inputs
set_input_delay {*}$sample -min 0 $fe_inputs
set_output_delay {*}$sample -max $fe_output_max $fe_outputs
set_output_delay {*}$sample -min 0 $fe_outputs

# Coefficient stream, east edge
set core [at_mean_arrival $core_clock]
set coef_inputs [get_ports coef_ready]
set coef_outputs [get_ports {coef_data[*] coef_valid coef_last}]
set_input_delay {*}$core -max $coef_max $coef_inputs
set_input_delay {*}$core -min 0 $coef_inputs
set_output_delay {*}$core -max $coef_max $coef_outputs
set_output_delay {*}$core -min 0 $coef_outputs

# Configuration bus, north edge, timed against the forwarded clock
set forwarded [at_mean_arrival cfg_clk]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
                           s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*]
                            s_axi_rresp[*] s_axi_rvalid cfg_irq}]
set_input_delay {*}$forwarded -max $axi_max $axi_inputs
set_input_delay {*}$forwarded -min 0 $axi_inputs
set_output_delay {*}$forwarded -max $axi_max $axi_outputs
set_output_delay {*}$forwarded -min 0 $axi_outputs

# Scan ports
# The scan ports carry nothing while scan_en is 0, and the scan mode times them against clk_scan. Once the chains
# are stitched, the ports are bounded here by one core period, so that no path is left without a limit.
if {[llength [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}]]] > 0} {
  # Bound scan_in to the first flop of each chain
  set_max_delay -ignore_clock_latency 904.224 -from [get_ports {scan_in[*]}]
  # Same ports, no hold check while scan_en is 0
  set_false_path -hold -from [get_ports {scan_in[*]}]
  # Bound the last flop of each chain to scan_out
  set_max_delay -ignore_clock_latency 904.224 -to [get_ports {scan_out[*]}]
  # Same ports, no hold check while scan_en is 0
  set_false_path -hold -to [get_ports {scan_out[*]}]
}
