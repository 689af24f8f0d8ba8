# Hold slack of every endpoint in one mode and corner

proc fail {message} {
  puts "FAIL: $message"
  exit 2
}

proc need {name {files 1}} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  foreach path [expr {$files ? $::env($name) : {}}] {
    if {![file isfile $path] || ![file readable $path]} {
      fail "$name: $path is missing or unreadable"
    }
  }
  return $::env($name)
}

proc ps {seconds} {
  return [format %.4f [expr {$seconds * 1e12}]]
}

set mode [need HOLD_MODE 0]
set corner [need HOLD_CORNER 0]
set table [need HOLD_TABLE 0]
set label "hold: $mode $corner"

# Read the routed layout with the corner's Liberty
foreach lef [concat [need TECH_LEF] [need CELL_LEFS] [need MACRO_LEFS]] {
  read_lef $lef
}
foreach lib [concat [need HOLD_LIBS] [need MACRO_LIBS]] {
  read_liberty $lib
}
puts "$label reads [need HOLD_DEF]"
read_def $::env(HOLD_DEF)
puts "$label reads [need HOLD_SPEF]"
read_spef $::env(HOLD_SPEF)

# Constraints of the mode after the tree, with propagated clocks and on-chip variation
set ::clock_tree_built 1
puts "$label reads [need HOLD_SDC]"
read_sdc $::env(HOLD_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation

# Read the parasitics again, because the constraints' arrival queries keep each net's reduced model from before
# their set_load
read_spef $::env(HOLD_SPEF)

# Every driver with a load must carry parasitics. Unused outputs and unread inputs have no wires.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  puts $text
  fail "cannot read the parasitic annotation report"
}
if {$partial > 0} {
  puts $text
  fail "$partial drivers are only partly annotated from $::env(HOLD_SPEF)"
}
set bare 0
set missing {}
foreach line [lrange [split $text "\n"] 1 end] {
  set driver [string trim $line]
  if {$driver eq "" || [string match Found* $driver]} {
    continue
  }
  set object [get_pins -quiet $driver]
  if {[llength $object] == 0} {
    set object [get_ports -quiet $driver]
  }
  set net [get_nets -quiet -of_objects $object]
  if {[llength $object] == 0 || [llength $net] == 0} {
    fail "unannotated driver $driver is not in the netlist"
  }
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend missing $driver
  } else {
    incr bare
  }
}
puts "$label parasitics: $unannotated drivers unannotated, $bare of them with no load"
if {[llength $missing] > 0} {
  fail "[llength $missing] loaded drivers have no parasitics in $::env(HOLD_SPEF), such as [lindex $missing 0]"
}

proc name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

# A scan connection starts at a flop or lockup latch and reaches the SI pin through buffers and delay cells only
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}

# A scan connection's path, from the launching register's output to the SI pin, or nothing for another path. The
# path's pins run back from the endpoint through the launching register into its clock tree.
proc scan_path {end} {
  if {![string match */SI [get_full_name [$end pin]]]} {
    return {}
  }
  set pins [[$end path] pins]
  set last [[lindex $pins 0] instance]
  set names [list [name [lindex $pins 0]]]
  foreach pin [lrange $pins 1 end] {
    if {[$pin is_top_level_port]} {
      return {}
    }
    set inst [$pin instance]
    if {$inst eq $last} {
      continue
    }
    set last $inst
    if {[dict exists $::registers [get_full_name $inst]]} {
      return [lreverse [lappend names [name $pin]]]
    }
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} {
      return {}
    }
    lappend names "[name $inst] ([$cell name])"
  }
  return {}
}

# Worst hold path of every endpoint
set ends [sta::find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1]
set out [open $table w]
puts $out [join {mode corner role endpoint slack_ps startpoint scan path} "\t"]
set counted 0
set scan 0
foreach end $ends {
  set path [scan_path $end]
  set connection [expr {[llength $path] > 0}]
  puts $out [join [list $mode $corner [$end check_role] [name [$end pin]] [ps [$end slack]] \
                     [name [get_property $end startpoint]] $connection [expr {$connection ? [join $path " > "] : "-"}]] "\t"]
  incr counted
  incr scan $connection
}
close $out
puts "$label $counted endpoints, $scan scan connections, in $table"

# Worst hold paths for the record
set paths [need HOLD_PATHS 0]
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 4 > $paths
puts "$label session done"
