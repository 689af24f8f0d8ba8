# Hand-off views of one mode at one corner

source [file join $::env(FLOW_DIR) settings.tcl]
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views [file join $::env(STAGE_DIR) views]
file mkdir $views

# One corner a session, or every view gets the slow corner's clock-to-output
define_corners $corner
set libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
foreach lib [concat $libs $::env(MACRO_LIBS)] {
  read_liberty -corner $corner $lib
}
read_db [file join $::env(STAGE_DIR) 6_final.odb]

# Port drivers are left out, since the top adds its own drivers to every arc of the model.
rename set_driving_cell set_driving_cell_in_block
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc [file join constraints $mode.sdc]
set_propagated_clock [all_clocks]
source [file join $::env(PLATFORM_DIR) setRC.tcl]
read_spef -corner $corner [file join $::env(STAGE_DIR) 6_final.spef]

write_timing_model -library_name $::env(DESIGN)_${mode}_$corner -corner $corner \
  [file join $views $::env(DESIGN)_${mode}_$corner.lib]
write_sdc -no_timestamp [file join $views $::env(DESIGN)_$mode.sdc]
if {$mode eq "func_A" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $views $::env(DESIGN).lef]
  file copy -force [file join $::env(STAGE_DIR) 6_final.spef] [file join $views $::env(DESIGN).spef]
  file copy -force [file join $::env(STAGE_DIR) 6_final.v] [file join $views $::env(DESIGN).v]
  file copy -force [file join $::env(STAGE_DIR) 6_final.gds] [file join $views $::env(DESIGN).gds]
}
puts "flow: views of $mode at $corner written"
