# Checks of the placed design for every landing

source [file join $::env(FLOW_DIR) common.tcl]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_1_gpl"}]
read_libraries
read_db [file join $::env(STAGE_DIR) $stage.odb]
set block [ord::get_db_block]
set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "check: FAIL $text"
}

# Read the constraints with their messages kept, so that a constraint that matches nothing shows
set sdc_log [file join $::env(STAGE_DIR) reports check_sdc.log]
file mkdir [file dirname $sdc_log]
log_begin $sdc_log
read_constraints
log_end
set handle [open $sdc_log]
set sdc_messages [split [read $handle] \n]
close $handle
set unmatched 0
foreach line $sdc_messages {
  if {[regexp {not found|matches nothing|is dropped|names nothing} $line]} {
    incr unmatched
    if {$unmatched <= 10} {
      puts "check: $line"
    }
  }
}
if {$unmatched > 0} {
  fail "$unmatched constraints match nothing"
} else {
  puts "check: every constraint matches"
}

# Unconstrained endpoints
# The timer also lists a port that carries a forwarded clock, and an endpoint reached only from a port whose paths
# a set_max_delay bounds. Both are timed, the first by the clock tree and the second as a path delay, so an
# endpoint counts only when no clock is defined on it and no bounded path ends on it.
set setup_report [file join $::env(STAGE_DIR) reports check_setup.txt]
check_setup -verbose -unconstrained_endpoints > $setup_report
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set handle [open $setup_report]
set listed {}
set unconstrained 0
foreach line [split [read $handle] \n] {
  if {[regexp {unconstrained endpoints?} $line]} {
    puts "check: $line"
  } elseif {[regexp {^\s+(\S+)$} $line -> endpoint]} {
    lappend listed $endpoint
  }
}
close $handle
set forwarded 0
set bounded 0
foreach endpoint $listed {
  if {$endpoint in $clock_sources} {
    incr forwarded
    continue
  }
  set target [get_pins -quiet $endpoint]
  if {[llength $target] == 0} {
    set target [get_ports -quiet $endpoint]
  }
  if {[llength $target] > 0 && [llength [find_timing_paths -to $target -path_delay max]] > 0} {
    incr bounded
    continue
  }
  incr unconstrained
  if {$unconstrained <= 10} {
    puts "check: unconstrained $endpoint"
  }
}
puts "check: $forwarded forwarded clock ports and $bounded endpoints under a path delay bound"
if {$unconstrained > 0} {
  fail "$unconstrained unconstrained endpoints"
} else {
  puts "check: no unconstrained endpoint"
}

# Macros: placed and fixed, inside the core, on the manufacturing grid, apart from each other
set core [$block getCoreArea]
set grid [dbu 0.001]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
      [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] <= $name} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}
puts "check: [llength $macros] macros checked"

# Macro orientation: capture columns face their channel, response memories face the solver
foreach inst [macros_of fakeregfile_64x64] index {0 1 2 3 4 5 6 7} {
  set wanted [expr {$index < 4 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $wanted} {
    fail "[$inst getName] is [$inst getOrient], not $wanted"
  }
}
foreach inst [macros_of fakeram_256x128] {
  if {[$inst getOrient] ne "MY"} {
    fail "[$inst getName] is [$inst getOrient], not MY"
  }
}

# Supplies: every supply pin on its net, and each grid whole
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      }
    }
  }
}
if {$unconnected > 0} {
  fail "$unconnected supply pins unconnected"
}
# Before legalization the cells do not sit on the rails yet, so only the grid itself is traced.
set grid_options [expr {$stage eq "3_1_gpl" ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    fail "grid of $net: $message"
  }
}

# Pins by edge
set die [$block getDieArea]
proc edge_of {term} {
  set box [[lindex [$term getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  return south
}
set sides {fe_* west coef_* east s_axi_* north cfg_irq north cfg_clk north clk_* south rst_* south test_mode south
  scan_* south}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      if {[edge_of $term] ne $side} {
        fail "port $name is on the [edge_of $term] edge, not $side"
      }
      break
    }
  }
}

# Routing layers and scan chains
set chain_list [file join $::env(STAGE_DIR) scan_chains.tsv]
set chains {}
set handle [open $chain_list]
gets $handle
while {[gets $handle line] >= 0} {
  dict incr chains [lindex [split $line \t] 0]
}
close $handle
if {[dict size $chains] != $scan_chains} {
  fail "[dict size $chains] scan chains, not $scan_chains"
}
if {[[$block getTech] findLayer [lindex [split $signal_layers -] 1]] eq "NULL" ||
    [lindex [split $signal_layers -] 1] ne "M7"} {
  fail "signal routing does not end on M7"
}

if {[llength $failures] > 0} {
  error "check: [llength $failures] failures"
}
puts "check: PASS"
