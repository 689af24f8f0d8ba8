# Common layout set-up

source [file join $::env(FLOW_DIR) settings.tcl]

proc flow_hook {name} {
  set hook [file join $::env(HOOK_DIR) $name.tcl]
  if {[file exists $hook]} {
    puts "flow: hook $name"
    uplevel #0 [list source $hook]
  }
}

proc read_libraries {} {
  define_corners slow fast
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
}

proc read_constraints {} {
  puts "flow: constraints $::env(FLOW_SDC) (clock_tree_built $::clock_tree_built)"
  read_sdc $::env(FLOW_SDC)
  source [file join $::env(PLATFORM_DIR) setRC.tcl]
  set_wire_rc -clock -layer $::clock_wire_layer
  set_layer_rc -layer M8 -resistance $::m8_resistance
  set_layer_rc -layer M9 -resistance $::m9_resistance
}

proc load_stage {name {tree_built 0}} {
  set ::clock_tree_built $tree_built
  read_libraries
  read_db [file join $::env(STAGE_DIR) $name.odb]
  read_constraints
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {name} {
  puts "flow: writing $name"
  write_db [file join $::env(STAGE_DIR) $name.odb]
  write_def [file join $::env(STAGE_DIR) $name.def]
}

proc report_stage {name} {
  set report [file join $::env(STAGE_DIR) reports $name.txt]
  file mkdir [file dirname $report]
  report_design_area > $report
  report_tns -digits 1 >> $report
  report_wns -digits 1 >> $report
  report_worst_slack -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_checks -path_delay max -group_path_count 5 -format end >> $report
  report_checks -path_delay min -group_path_count 5 -format end >> $report
  report_checks -path_delay max -digits 1 >> $report
  puts "flow: $name [exec grep -m1 {Design area} $report]"
  puts [format "flow: %s setup %.1f ps, hold %.1f ps" $name [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# Names given by synthesis to the macros hold brackets, so masters are matched, not names.
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
