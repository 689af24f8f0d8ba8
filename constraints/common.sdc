# Constraints common to every mode

# Source clocks
create_clock -name clk_pll_a -period 904.224 [get_ports clk_pll_a]
create_clock -name clk_pll_b -period 1356.336 [get_ports clk_pll_b]
create_clock -name clk_smp_a -period 2034.505 [get_ports clk_smp_a]
create_clock -name clk_smp_b -period 4069.010 [get_ports clk_smp_b]

set_clock_uncertainty -setup 27.127 [get_clocks clk_pll_a]
set_clock_uncertainty -setup 40.691 [get_clocks clk_pll_b]
set_clock_uncertainty -setup 61.036 [get_clocks clk_smp_a]
set_clock_uncertainty -setup 122.071 [get_clocks clk_smp_b]
set_clock_uncertainty -hold 8 [get_clocks {clk_pll_a clk_pll_b clk_smp_a clk_smp_b}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have typical views only, so their delays get 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
