# Scan shift mode

set here [file dirname [info script]]
source [file join $here common.sdc]

# Scan clock
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# Put clk_scan on every root and shift every chain
set_case_analysis 1 [get_ports {test_mode scan_en}]

# Forward clk_scan on cfg_clk, which the configuration clock's test mux passes to the port in this mode
create_generated_clock -name cfg_clk -divide_by 1 -source [get_ports clk_scan] [get_ports cfg_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Every port against clk_scan at half its period
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival clk_scan]
set scan_inputs [get_ports {fe_sample[*] fe_valid[*] coef_ready s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*]
                            s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready
                            test_mode scan_en scan_in[*]}]
set_input_delay {*}$scan -max 5000 $scan_inputs
set_input_delay {*}$scan -min 0 $scan_inputs
set scan_outputs [get_ports {fe_tx_en[*] fe_rx_win[*] coef_data[*] coef_valid coef_last s_axi_awready s_axi_wready
                             s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid
                             cfg_irq scan_out[*]}]
set_output_delay {*}$scan -max 5000 $scan_outputs
set_output_delay {*}$scan -min 0 $scan_outputs

source [file join $here crossings.sdc]
