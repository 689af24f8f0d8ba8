# Global and detailed routing

source [file join $::env(FLOW_DIR) common.tcl]
load_stage 4_cts 1
flow_hook pre_route

# Route globally, repair on the routed estimate, then route again and stop on any overflow
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_iterations 100
estimate_parasitics -global_routing
report_stage 5_1_grt
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
set_dont_use $hold_delay_cells
detailed_placement
check_placement
global_route -congestion_iterations 100 \
  -congestion_report_file [file join $::env(STAGE_DIR) reports congestion.rpt]
estimate_parasitics -global_routing
report_stage 5_2_grt

# Route in detail and repair once more on extracted wires
detailed_route -output_drc [file join $::env(STAGE_DIR) reports 5_route_drc.rpt] \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 0
flow_hook post_detail_route
set violations [detailed_route_num_drvs]
puts "flow: detailed route left $violations violations"

save_stage 5_route
if {$violations > 0} {
  error "route: $violations violations remain"
}
