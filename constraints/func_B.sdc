# Functional mode B

set here [file dirname [info script]]
source [file join $here common.sdc]

# Hold scan off, so the roots carry the source clocks and every flop takes its functional input
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Rate B
set idle_side a
set core_clock clk_pll_b
set sample_clock clk_smp_b
set cfg_uncertainty 81.381
set fe_input_max 1831.055
set fe_output_max 1627.604
set coef_max 678.168
set axi_max 1491.971
source [file join $here functional.sdc]

source [file join $here crossings.sdc]
