# Clock tree and timing repair

source [file join $::env(FLOW_DIR) common.tcl]
load_stage 3_place
flow_hook pre_cts
set block [ord::get_db_block]

proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk rclk wclk}} {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend found $iterm
      }
    }
  }
  return [expr {[info exists found] ? $found : {}}]
}

proc distance {pin inst} {
  lassign [$pin getAvgXY] found x y
  set box [$inst getBBox]
  return [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
}

# The tree builder would put the macros on a tree of their own, clocked far ahead of the registers, so
# each macro clock pin is taken off and later joined to the leaf net of its nearest register.
set macro_links {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [clock_iterm $inst] {
    set net [$iterm getNet]
    set nearest ""
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {![[$cell getMaster] isSequential] || [[$cell getMaster] isBlock] || [$other isOutputSignal]} {
        continue
      }
      if {[string match ICG* [[$cell getMaster] getName]]} {
        continue
      }
      if {$nearest eq "" || [distance $iterm $cell] < [distance $iterm [$nearest getInst]]} {
        set nearest $other
      }
    }
    if {$nearest ne ""} {
      lappend macro_links $iterm $nearest
      $iterm disconnect
    } else {
      puts "flow: [$inst getName]/[[$iterm getMTerm] getName] stays on its own tree"
    }
  }
}

# A forwarded clock port takes its clock from the tree of the register nearest to it, one level above that
# register's leaf to make up for the port buffers, so that it arrives with the registers that the port's interface
# is timed against.
set port_links {}
proc clock_registers {net} {
  set found {}
  foreach load [$net getITerms] {
    set cell [$load getInst]
    if {[$load isInputSignal] && [[$cell getMaster] isSequential] && ![[$cell getMaster] isBlock] &&
        ![string match ICG* [[$cell getMaster] getName]]} {
      lappend found $load
    }
  }
  return $found
}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }

  # Walk back through the port's buffers to the net that clocks registers
  set chain {}
  set registers {}
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
    set registers [clock_registers $net]
    if {[llength $registers] > 0} {
      break
    }
  }
  if {[llength $registers] == 0} {
    continue
  }
  set pin_box [[lindex [$term getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set best 0
  foreach load $registers {
    set box [[$load getInst] getBBox]
    set gap [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
    if {$nearest eq "" || $gap < $best} {
      set nearest $load
      set best $gap
    }
  }
  set input [[lindex $chain end] findITerm A]
  puts "flow: [$term getName] forwarded from the leaf of [[$nearest getInst] getName]"
  $input disconnect
  lappend port_links $input $nearest $pin_x $pin_y $chain
}

# Registers that time a clock gate's enable, and the divider, take the root clock ahead of the tree.
proc feeds_gate_enable {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set frontier [list [$iterm getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
      set next {}
      foreach net $frontier {
        foreach load [$net getITerms] {
          set cell [$load getInst]
          set master [[$cell getMaster] getName]
          if {[string match ICG* $master] && [[$load getMTerm] getName] eq "ENA"} {
            return 1
          }
          if {[regexp {^(BUF|INV|HB)} $master] && [$load isInputSignal]} {
            foreach output [$cell getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
              }
            }
          }
        }
      }
      set frontier $next
    }
  }
  return 0
}

set early_links {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set early [feeds_gate_enable $inst]
  foreach pattern $unbalanced_sinks {
    if {[string match $pattern [$inst getName]]} {
      set early 1
    }
  }
  if {$early} {
    set iterm [$inst findITerm CLK]
    lappend early_links $iterm [$iterm getNet]
    $iterm disconnect
    puts "flow: [$inst getName] left out of tree balancing"
  }
}

# Swap the cells on the configuration clock's way out of the divider for faster ones of the same function,
# because that clock starts at the divider's output and its registers lie across the core in the north band.
proc cell_function {master_name} {
  regexp {^(.*?)x[0-9]} $master_name -> function
  return $function
}
foreach {pattern master_name} $clock_cell_swaps {
  set master [[ord::get_db] findMaster $master_name]
  foreach inst [$block getInsts] {
    set current [[$inst getMaster] getName]
    if {[string match $pattern [$inst getName]] && $current ne $master_name &&
        [cell_function $current] eq [cell_function $master_name]} {
      puts "flow: [$inst getName] swapped from [[$inst getMaster] getName] to $master_name"
      $inst swapMaster $master
    }
  }
}
set divider_output ""
foreach inst [$block getInsts] {
  if {[string match $divider_cells [$inst getName]] && [[$inst getMaster] isSequential]} {
    set divider_output [[$inst findITerm QN] getNet]
  }
}
foreach load [$divider_output getITerms] {
  set inst [$load getInst]
  if {[$load isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
    puts "flow: [$inst getName] swapped from [[$inst getMaster] getName] to $divider_inverter"
    $inst swapMaster [[ord::get_db] findMaster $divider_inverter]
  }
}

# Each root test mux drives a buffer of a set size beside it, and the tree is built behind that buffer, so that the
# load on the test mux, which sets how evenly it passes the two edges, does not change with the tree from layout to
# layout. The divider stays on the test mux's own output, ahead of the buffer.
set root_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root_outputs [dict create]
foreach {root master} $root_buffers {
  set inst [$block findInst $root]
  set box [$inst getBBox]
  set buffer_name [string map {u_test_mux u_root_buffer} $root]
  unset_dont_touch [get_cells $root]
  insert_buffer -buffer_cell $master -net [[$inst findITerm Y] getNet] \
    -location [list [microns [$box xMin]] [microns [expr {[$box yMin] + $root_height}]]] \
    -buffer_name $buffer_name -net_name ${buffer_name}_out
  set_dont_touch [get_cells [list $root ${buffer_name}*]]
  set mux_net [[$inst findITerm Y] getNet]
  foreach load [$mux_net getITerms] {
    if {[$load isInputSignal]} {
      dict set root_outputs [[[[$load getInst] findITerm Y] getNet] getName] $mux_net
    }
  }
  puts "flow: $root drives a $master"
}

# Build the tree
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable \
  -max_skew $cts_max_skew
flow_hook post_cts

# Join the macros to the register leaves, and the early registers to the roots
foreach {iterm register} $macro_links {
  $iterm connect [$register getNet]
}
# The tree builder may leave an early register's old net as one of its leaves, so the root is found by walking
# up through the tree's buffers to the first cell that is not one of them.
foreach {iterm net} $early_links {
  while {1} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(clkbuf|wire)} [$driver getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {[dict exists $root_outputs [$net getName]]} {
    set net [dict get $root_outputs [$net getName]]
  }
  $iterm connect $net
}
set core_box [$block getCoreArea]
foreach {input register x y chain} $port_links {
  set source [$register getNet]
  for {set level 0} {$level < $forward_levels} {incr level} {
    set driver ""
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal] && [string match clkbuf* [[$iterm getInst] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set source [[$driver findITerm A] getNet]
  }
  $input connect $source

  # An inverter that takes the tree's clock drives the long way to the port from beside the tree buffer, and its
  # partner drives the port.
  set first [lindex $chain end]
  if {[string match INV* [[$first getMaster] getName]]} {
    set chain [lrange $chain 0 end-1]
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] tap_x tap_y
        $first setLocation $tap_x [expr {$tap_y + [[[$iterm getInst] getMaster] getHeight]}]
      }
    }
  }
  foreach buffer $chain {
    set x [expr {max([$core_box xMin], min($x, [$core_box xMax] - [[$buffer getMaster] getWidth]))}]
    set y [expr {max([$core_box yMin], min($y, [$core_box yMax] - [[$buffer getMaster] getHeight]))}]
    $buffer setLocation $x $y
  }
}
set_dont_touch [get_cells $forward_cells]

# The tree builder drives each clock pin's few loads (mux gates and flops beside the pin) through a large root
# buffer, which costs insertion delay and power. A small buffer at the pin takes its place. The root cells that the
# large buffer drives are held against change, which would keep it, so the hold is lifted while it goes.
unset_dont_touch [get_cells $root_cells]
foreach clock_port $clock_ports {
  set term [$block findBTerm $clock_port]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    continue
  }
  set root_buffers {}
  foreach load [[$term getNet] getITerms] {
    if {[string match clkbuf* [[$load getInst] getName]]} {
      lappend root_buffers [$load getInst]
    }
  }
  if {[llength $root_buffers] > 0} {
    remove_buffers $root_buffers
  }
  set pin_box [[lindex [$term getBPins] 0] getBBox]
  insert_buffer -buffer_cell $clock_port_buffer -net [[$term getNet] getName] \
    -location [list [microns [$pin_box xMin]] [microns [expr {[$pin_box yMax] + [dbu 1.0]}]]] \
    -buffer_name ${clock_port}_buffer -net_name ${clock_port}_buffered
  set_dont_touch [get_cells ${clock_port}_buffer*]
  puts "flow: $clock_port takes a $clock_port_buffer at its pin"
}
set_dont_touch [get_cells $root_cells]

# The tree builder also buffers the configuration clock ahead of its test mux, a stage with a single load.
set lone_buffers {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set loads {}
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend loads [[$load getInst] getName]
    }
  }
  if {[llength $loads] == 1 && [string match $lone_buffer_load [lindex $loads 0]]} {
    lappend lone_buffers $inst
  }
}
if {[llength $lone_buffers] > 0} {
  puts "flow: [llength $lone_buffers] buffers ahead of [string map {* {}} $lone_buffer_load] taken out"
  remove_buffers $lone_buffers
}
repair_clock_nets

# Time with the built tree from here on
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 4_1_cts

# Repair setup at the slow corner, then hold at both
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
# Delay cells give more hold delay for their area than buffers, so hold repair alone may use them.
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
set_dont_use $hold_delay_cells

# Pad the scan connections at the fast corner in mode A, the mode of this session. Mode B is padded again only after
# routing, because a session holds one mode. Its clocks reach every register through the same trees below the root
# muxes, and after the tree its scan connections were timed with the same slack as in mode A.
source [file join $::env(FLOW_DIR) scripts scan_hops.tcl]
set scan_target [expr {$scan_hold_target + $scan_hold_cts_margin}]
set hops [scan_hops]
report_scan_hops $hops $scan_target "after the tree"
for {set round 1} {$round <= $scan_hold_rounds} {incr round} {
  if {[pad_scan_hops $hops $scan_target scan_hold_cts_$round] == 0} {
    break
  }
  estimate_parasitics -placement
  set hops [scan_hops]
  report_scan_hops $hops $scan_target "after round $round"
}

detailed_placement
check_placement -verbose

save_stage 4_cts
estimate_parasitics -placement
report_stage 4_cts
report_clock_skew > [file join $::env(STAGE_DIR) reports 4_cts_skew.txt]
