# Scan connection hold on the routed layout

source [file join $::env(FLOW_DIR) common.tcl]
source [file join $::env(FLOW_DIR) scripts scan_hops.tcl]
load_stage 5_route 1
set block [ord::get_db_block]
set mode [file rootname [file tail $::env(FLOW_SDC)]]
set spef [file join $::env(STAGE_DIR) reports 5_route_scan_hold.spef]

# Extract the routed wires and time both corners on them, as the final stage does
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
set scan_target [expr {$scan_hold_target + $scan_hold_route_margin}]
set hops [scan_hops]
if {[report_scan_hops $hops $scan_target "$mode routed"] == 0} {
  puts "flow: scan hold $mode, nothing to pad, 5_route kept"
  file delete $spef
  exit
}

# Pad the short connections, and legalize the new cells around every other cell held in place
global_route -start_incremental
set start_status {}
foreach inst [$block getInsts] {
  lappend start_status $inst [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set prefix scan_hold_route_$mode
pad_scan_hops $hops $scan_target $prefix
detailed_placement
foreach {inst status} $start_status {
  $inst setPlacementStatus $status
}
check_placement

# Route every net on a new cell again, the launching nets with their old landing on SI among them
set changed [dict create]
foreach inst [$block getInsts] {
  if {![string match ${prefix}_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "flow: scan hold $mode, [dict size $changed] nets routed again"
global_route -end_incremental -congestion_report_file [file join $::env(STAGE_DIR) reports scan_hold_$mode.rpt]
detailed_route -output_drc [file join $::env(STAGE_DIR) reports 5_route_scan_hold_${mode}_drc.rpt] \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 0
set violations [detailed_route_num_drvs]
puts "flow: scan hold $mode, detailed route left $violations violations"
if {$violations > 0} {
  error "scan hold: $violations routing violations after the delay cells of $mode, 5_route not written"
}

# Time the new wires and write the layout
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_scan_hops [scan_hops] $scan_target "$mode after padding"
file delete $spef
save_stage 5_route
report_stage 5_route_scan_hold_$mode
