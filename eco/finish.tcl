# Final session of the ECO: the last routed round is filled and written as the ECO database

source [file join $::env(FLOW_DIR) common.tcl]
source [file join $::env(ECO_DIR) settings.tcl]
source [file join $::env(ECO_DIR) sites.tcl]
set eco_dir $::env(STAGE_DIR)
set start_dir $::env(ECO_START)
set rounds_dir [file join $eco_dir rounds]
set file [open [file join $rounds_dir last_round] r]
set round [string trim [read $file]]
close $file

read_round [file join $rounds_dir routed_$round.def] $eco_sdc
set block [ord::get_db_block]
puts "eco: final database from routing round $round"

# What the DEF does not carry: cells and nets kept from resizing and removal
set file [open [file join $rounds_dir dont_touch.tcl] r]
set kept 0
while {[gets $file line] >= 0} {
  lassign $line kind name
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    error "eco: $kind $name of the dont_touch list is not in the final database"
  }
  $object setDoNotTouch 1
  incr kept
}
close $file
puts "eco: $kept cells and nets kept from resizing and removal"

# Report how far the delay cells lie from their flops
set far_hold 0
set worst_hold 0.0
set file [open [file join $eco_dir reports eco_hold_cells.tsv] r]
gets $file
while {[gets $file line] >= 0} {
  set flop [$block findInst [lindex [split $line "\t"] 0]]
  lassign [$flop getLocation] fx fy
  set net [[$flop findITerm SI] getNet]
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] dx dy
  set distance [expr {[microns [expr {abs($fx - $dx) + abs($fy - $dy)}]]}]
  if {$distance > $worst_hold} {
    set worst_hold $distance
  }
  if {$distance > 5.0} {
    incr far_hold
  }
}
close $file
puts [format "eco: delay cells lie up to %.1f um from their flops, %d over 5 um" $worst_hold $far_hold]

# Fill the rows again and write the ECO database; a DEF carries no global connection rules, so they are set
# again as the power grid step sets them
filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement
save_stage 6_final
write_verilog -remove_cells [concat $fill_cells $tap_cell] [file join $eco_dir 6_final.v]

# Extract the ECO layout and time it as the final stage does
extract_parasitics -ext_model_file $::env(RC_RULES)
set spef [file join $eco_dir 6_final.spef]
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_stage 6_final
report_cell_usage > [file join $eco_dir reports 6_final_cells.txt]
file copy -force [file join $start_dir scan_chains.tsv] [file join $eco_dir scan_chains.tsv]
