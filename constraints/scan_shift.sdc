# Scan shift mode

set here [file dirname [info script]]
source [file join $here common.sdc]

# Scan clock
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# Put clk_scan on every root and shift every chain
set_case_analysis 1 [get_ports {test_mode scan_en}]

# Every port against clk_scan at half its period
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival clk_scan]
set scan_inputs [get_ports {fe_sample[*] fe_valid[*] coef_ready s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*]
                            s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready
                            test_mode scan_en scan_in[*]}]
set_input_delay {*}$scan -max 5000 $scan_inputs
set_input_delay {*}$scan -min 0 $scan_inputs
set_output_delay {*}$scan -max 5000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]

source [file join $here crossings.sdc]
