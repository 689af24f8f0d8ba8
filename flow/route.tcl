# Global and detailed routing

source [file join $::env(FLOW_DIR) common.tcl]
load_stage 4_cts 1
flow_hook pre_route

# Route globally and stop on any overflow
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file [file join $::env(STAGE_DIR) reports congestion.rpt] \
  -congestion_iterations 100
estimate_parasitics -global_routing
report_stage 5_1_grt

# Fill before detailed routing, so that the router sees the decaps' rails
filler_placement $fill_cells
global_connect
check_placement

detailed_route -output_drc [file join $::env(STAGE_DIR) reports 5_route_drc.rpt] \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 0
set violations [detailed_route_num_drvs]
puts "flow: detailed route left $violations violations"

save_stage 5_route
if {$violations > 0} {
  error "route: $violations violations remain"
}
