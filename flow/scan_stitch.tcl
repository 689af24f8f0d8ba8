# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
  if {$net eq "NULL" || $net eq ""} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

# Follow a clock pin back through buffers and gates. The root is the first cell that is neither, the
# clock group that root with the first gate of the clock controller on the way.
proc clock_of {inst} {
  set net [input_of $inst CLK]
  set gate ""
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      if {$net eq "NULL"} {
        return [list unclocked $gate]
      }
      return [list [$net getName] $gate]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq "" && [string match u_clocks* [$cell getName]]} {
        set gate [$cell getName]
      }
      set net [input_of $cell CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [input_of $cell A]
    } else {
      return [list [$cell getName] $gate]
    }
  }
}

# A first synchronizer stage takes its data straight from a register of another root.
proc first_stage {inst root} {
  set net [input_of $inst D]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set cell [$driver getInst]
    if {[[$cell getMaster] isSequential]} {
      return [expr {[lindex [clock_of $cell] 0] ne $root}]
    }
    if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
      return 0
    }
    set net [input_of $cell A]
  }
  return 0
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect scan flops by root and group
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [clock_of $inst] root gate
    lassign [center_of $inst] x y
    dict lappend flops $root [list $gate $x $y $inst]
  }
}

# Share the chains among the roots by their flop counts, one at least each
set roots [lsort [dict keys $flops]]
set total 0
foreach root $roots {
  incr total [llength [dict get $flops $root]]
}
set chain_counts {}
set given 0
foreach root $roots {
  set share [expr {max(1, int(floor(double($scan_chains) * [llength [dict get $flops $root]] / $total)))}]
  dict set chain_counts $root $share
  incr given $share
}
while {$given < $scan_chains} {
  set best ""
  set best_load 0
  foreach root $roots {
    set load [expr {double([llength [dict get $flops $root]]) / [dict get $chain_counts $root]}]
    if {$load > $best_load} {
      set best $root
      set best_load $load
    }
  }
  dict incr chain_counts $best
  incr given
}
if {$given > $scan_chains} {
  error "scan: $given chains needed for [llength $roots] roots"
}

# Order each root's flops by group, then in a serpentine of horizontal bands
set band_height [dbu 10.0]
set chains {}
foreach root $roots {
  set ordered {}
  set members [dict get $flops $root]
  foreach gate [lsort -unique [lmap member $members {lindex $member 0}]] {
    set keyed {}
    foreach member $members {
      lassign $member member_gate x y inst
      if {$member_gate ne $gate} {
        continue
      }
      set band [expr {$y / $band_height}]
      set key [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list $band $key $inst $gate]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [list [lindex $entry 2] [lindex $entry 3]]
    }
  }

  # Cut into chains of near equal length
  set count [dict get $chain_counts $root]
  set size [expr {int(ceil(double([llength $ordered]) / $count))}]
  for {set start 0} {$start < [llength $ordered]} {incr start $size} {
    set chain [lrange $ordered $start [expr {$start + $size - 1}]]

    # Keep a first synchronizer stage off the chain's end
    set last [llength $chain]
    while {$last > 0 && [first_stage [lindex $chain [expr {$last - 1}] 0] $root]} {
      incr last -1
    }
    if {$last == 0} {
      error "scan: chain of $root holds only first synchronizer stages"
    }
    if {$last < [llength $chain]} {
      set moved [lindex $chain [expr {$last - 1}]]
      set chain [concat [lreplace $chain [expr {$last - 1}] [expr {$last - 1}]] [list $moved]]
    }
    lappend chains [list $root $chain]
  }
}
if {[llength $chains] != $scan_chains} {
  error "scan: made [llength $chains] chains, not $scan_chains"
}

proc port_net {name} {
  set term [[ord::get_db_block] findBTerm $name]
  if {$term eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
    $term connect $net
  }
  return $net
}

# Stitch: scan_in to SI, QN to the next SI, the last QN to scan_out, with a lockup latch between groups
set lockup_master [$db findMaster $lockup_cell]
set list_file [open [file join $::env(STAGE_DIR) scan_chains.tsv] w]
puts $list_file "chain\tposition\tinstance\tcell\tclock_group\tinverted"
set lockups 0
set index 0
foreach entry $chains {
  lassign $entry root chain
  set source [port_net "scan_in\[$index\]"]
  set previous_group [lindex $chain 0 1]
  set previous_inst ""
  set inverted 0
  set position 0
  foreach member $chain {
    lassign $member inst group
    if {$previous_inst ne "" && $group ne $previous_group} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${index}_$position"]
      [$latch findITerm D] connect $source
      [$latch findITerm CLK] connect [input_of $previous_inst CLK]
      set source [odb::dbNet_create $block "scan_lockup_${index}_${position}_q"]
      [$latch findITerm Q] connect $source
      lassign [center_of $previous_inst] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      puts $list_file "$index\t$position\t[$latch getName]\t$lockup_cell\t$group\t$inverted"
      incr position
      incr lockups
    }
    [$inst findITerm SI] connect $source
    set inverted [expr {1 - $inverted}]
    puts $list_file "$index\t$position\t[$inst getName]\t[[$inst getMaster] getName]\t$group\t$inverted"
    set source [input_of $inst QN]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_[$inst getName]_qn"]
      [$inst findITerm QN] connect $source
    }
    set previous_inst $inst
    set previous_group $group
    incr position
  }

  # The scan output is tied low in the RTL: its port buffer, or a new one, takes the chain's end instead.
  set out_term [$block findBTerm "scan_out\[$index\]"]
  set out_net [$out_term getNet]
  set port_driver [driver_of $out_net]
  if {$port_driver ne "" && [string match BUF* [[[$port_driver getInst] getMaster] getName]]} {
    set buffer [$port_driver getInst]
    [$buffer findITerm A] disconnect
  } else {
    if {$out_net ne "NULL"} {
      $out_term disconnect
    }
    set out_net [odb::dbNet_create $block "scan_out_chain_$index"]
    $out_term connect $out_net
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
    [$buffer findITerm Y] connect $out_net
  }
  [$buffer findITerm A] connect $source
  if {[$buffer getPlacementStatus] eq "NONE"} {
    lassign [center_of $previous_inst] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  puts "flow: scan chain $index on $root: $position cells"
  incr index
}
close $list_file
global_connect
puts "flow: scan stitched [llength $chains] chains with $lockups lockup latches"
