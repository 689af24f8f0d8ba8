# Floorplan, macros, pins, taps and power grid

source [file join $::env(FLOW_DIR) common.tcl]

# Read the netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints
set_dont_use $::env(DONT_USE_CELLS)
flow_hook post_read

# Measure the netlist against the held outline
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_width 0.054
set row_height 0.270
if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
  set core_width $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
}

# Snap to whole sites and to pairs of rows, so that both rails end alike
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "flow: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]
set outline [open [file join $::env(STAGE_DIR) outline.txt] w]
puts $outline [format "cell_area %.1f\nmacro_area %.1f\ncore_width %.3f\ncore_height %.3f\nutilization %.4f" \
  $cell_area $macro_area $core_width $core_height $utilization]
close $outline

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source [file join $::env(PLATFORM_DIR) openRoad make_tracks.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the macros by query
source [file join $::env(FLOW_DIR) macros.tcl]

# Place the pins by edge
source [file join $::env(FLOW_DIR) pins.tcl]

# Cut rows round the macros and add taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the power grid
source [file join $::env(FLOW_DIR) pdn.tcl]

flow_hook post_floorplan
save_stage 2_1_floorplan

# Take the root cells in the fast threshold flavour and hold them as drawn, because their sizes set the duty cycle
# of each root
foreach inst [get_cells [concat $root_cells $forward_fast_cells]] {
  set master [get_property $inst ref_name]
  if {[regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_$root_cell_flavour fast]} {
    [[ord::get_db_block] findInst [get_full_name $inst]] swapMaster [[ord::get_db] findMaster $fast]
  }
}
set_dont_touch [get_cells $root_cells]

# Swap flops for their scan twins
source [file join $::env(FLOW_DIR) scan_swap.tcl]

# Hold the clock controller beside the clock pins. This follows the swap, whose new flops would otherwise be left
# out of the region.
source [file join $::env(FLOW_DIR) clock_region.tcl]

save_stage 2_floorplan
