# Copepodin-CAL limits, from the specification

kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# Power and static IR drop in mode A, with the specified macro powers
[power]
mode = "func_A"
macro_mw = { fakeregfile_64x64 = 1.2, fakeram7_128x64 = 1.0, fakeram_256x128 = 2.5 }

# Source clocks, live in every mode
# Setup uncertainty is 3% of each period, hold uncertainty 8 ps.
[[timing.clock]]
name = ["clk_pll_a"]
modes = ["func_A", "func_B", "scan_shift"]
period_ns = 0.904224
uncertainty_ns = [0.008, 0.027127]

[[timing.clock]]
name = ["clk_pll_b"]
modes = ["func_A", "func_B", "scan_shift"]
period_ns = 1.356336
uncertainty_ns = [0.008, 0.040691]

[[timing.clock]]
name = ["clk_smp_a"]
modes = ["func_A", "func_B", "scan_shift"]
period_ns = 2.034505
uncertainty_ns = [0.008, 0.061036]

[[timing.clock]]
name = ["clk_smp_b"]
modes = ["func_A", "func_B", "scan_shift"]
period_ns = 4.069010
uncertainty_ns = [0.008, 0.122071]

# Muxed core and sample roots, where a generated clock is defined on them
[[timing.clock]]
name = ["clk_core"]
modes = ["func_A"]
period_ns = 0.904224
uncertainty_ns = [0.008, 0.027127]
optional = true

[[timing.clock]]
name = ["clk_core"]
modes = ["func_B"]
period_ns = 1.356336
uncertainty_ns = [0.008, 0.040691]
optional = true

[[timing.clock]]
name = ["clk_smp"]
modes = ["func_A"]
period_ns = 2.034505
uncertainty_ns = [0.008, 0.061036]
optional = true

[[timing.clock]]
name = ["clk_smp"]
modes = ["func_B"]
period_ns = 4.069010
uncertainty_ns = [0.008, 0.122071]
optional = true

# Configuration clock, the core clock divided by two, and its forwarded copy
[[timing.clock]]
name = ["clk_cfg", "cfg_clk"]
modes = ["func_A"]
period_ns = 1.808449
uncertainty_ns = [0.008, 0.054254]

[[timing.clock]]
name = ["clk_cfg", "cfg_clk"]
modes = ["func_B"]
period_ns = 2.712673
uncertainty_ns = [0.008, 0.081381]

# Scan shift clock
[[timing.clock]]
name = ["clk_scan"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Front end, west edge: 45% of the sample period in, 40% out
[[timing.port]]
name = ["fe_sample*", "fe_valid*"]
modes = ["func_A", "func_B"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = ["fe_tx_en*", "fe_rx_win*"]
modes = ["func_A", "func_B"]
output_pct = [0.0, 40.0]

# Coefficient stream, east edge: 50% of the core period
[[timing.port]]
name = ["coef_*"]
modes = ["func_A", "func_B"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# AXI4-Lite and interrupt, north edge: 55% of the configuration clock
[[timing.port]]
name = ["s_axi_*", "cfg_irq"]
modes = ["func_A", "func_B"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

# Every port in scan shift, against the scan clock
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Round throughput: under 36,000 core cycles in every run that completes a round
[[goal]]
figure = "bench_max_round_cycles"
max = 35999

# Outline at RTL freeze: the frozen netlist at 52% starting utilization, height 1.5 times the width
# (core 128.628 x 193.320 um, die 132.948 x 197.640 um)
[[goal]]
figure = "die_area_um2"
max = 26276
