# Port buffers, electrical repair and detailed placement

source [file join $::env(FLOW_DIR) common.tcl]
load_stage 3_1_gpl
flow_hook pre_place

# Buffer every port that switches, then repair slew, capacitance and fanout
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -max_utilization $repair_max_utilization
repair_tie_fanout -separation 1.0 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1.0 [lindex $tie_high 0]/[lindex $tie_high 1]

detailed_placement
check_placement -verbose
save_stage 3_place
estimate_parasitics -placement
report_stage 3_place
