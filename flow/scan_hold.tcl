# Hold repair in scan shift

# The flow constraints time the functional modes only, so the shift paths from the scan inputs and between the
# chains' flops on clk_scan are repaired here, with the scan mode's own constraints.
source [file join $::env(FLOW_DIR) common.tcl]
set ::env(FLOW_SDC) $::env(SCAN_SDC)
load_stage 4_cts 1
estimate_parasitics -placement
report_worst_slack -min -digits 1
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $scan_hold_margin -max_utilization $repair_max_utilization
set_dont_use $hold_delay_cells
detailed_placement
check_placement
save_stage 4_cts
report_stage 4_cts_scan
