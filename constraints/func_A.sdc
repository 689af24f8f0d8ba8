# Functional mode A

set here [file dirname [info script]]
source [file join $here common.sdc]

# Hold scan off, so the roots carry the source clocks and every flop takes its functional input
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Rate A
set idle_side b
set core_clock clk_pll_a
set sample_clock clk_smp_a
set cfg_uncertainty 54.254
set fe_input_max 915.528
set fe_output_max 813.802
set coef_max 452.112
set axi_max 994.647
source [file join $here functional.sdc]

source [file join $here crossings.sdc]
