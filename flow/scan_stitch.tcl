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

# A first synchronizer stage takes its data from a register of another root, through an inverter and its reset
# gate at most.
proc first_stage {inst root} {
  set frontier [list [input_of $inst D]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $frontier {
      set driver [driver_of $net]
      if {$driver eq ""} {
        continue
      }
      set cell [$driver getInst]
      set master [$cell getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        if {[lindex [clock_of $cell] 0] ne $root} {
          return 1
        }
        continue
      }
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return 0
}

# The second stage is the one flop that the first stage's output reaches, and it reaches it on D.
proc second_stage {inst} {
  set frontier [list [input_of $inst QN]]
  set found {}
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set cell [$load getInst]
        if {[[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]} {
          lappend found [list $cell [[$load getMTerm] getName]]
          continue
        }
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  if {[llength $found] == 1 && [lindex $found 0 1] eq "D" &&
      [string match SDF* [[[lindex $found 0 0] getMaster] getName]]} {
    return [lindex $found 0 0]
  }
  return ""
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

# Order each root's flops by group, then in a serpentine of horizontal bands. A first synchronizer stage is
# followed at once by its own second stage, so that its output reaches no lockup latch, chain end or other flop.
set band_height [dbu 10.0]
set chains {}
set paired 0
foreach root $roots {
  set members [dict get $flops $root]
  set group_of {}
  foreach member $members {
    dict set group_of [lindex $member 3] [lindex $member 0]
  }
  set follower {}
  set led {}
  foreach member $members {
    set inst [lindex $member 3]
    if {![first_stage $inst $root]} {
      continue
    }
    set second [second_stage $inst]
    if {$second eq ""} {
      continue
    }
    if {![dict exists $group_of $second] || [dict get $group_of $second] ne [lindex $member 0]} {
      error "scan: first stage [$inst getName] has no second stage on its own clock group"
    }
    if {[dict exists $led $second] || $second eq $inst} {
      continue
    }
    dict set follower $inst $second
    dict set led $second $inst
    incr paired
  }

  # Break a ring of pairs, whose members no unit would start from
  foreach second [dict keys $led] {
    set seen [list $second]
    set first [dict get $led $second]
    while {[dict exists $led $first] && $first ni $seen} {
      lappend seen $first
      set first [dict get $led $first]
    }
    if {$first eq $second} {
      dict unset follower [dict get $led $second]
      dict unset led $second
      incr paired -1
    }
  }

  set units {}
  foreach gate [lsort -unique [lmap member $members {lindex $member 0}]] {
    set keyed {}
    foreach member $members {
      lassign $member member_gate x y inst
      if {$member_gate ne $gate || [dict exists $led $inst]} {
        continue
      }
      set band [expr {$y / $band_height}]
      set key [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list $band $key $inst $gate]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      set inst [lindex $entry 2]
      set unit [list [list $inst $gate]]
      while {[dict exists $follower $inst] && [llength $unit] <= [dict size $follower]} {
        set inst [dict get $follower $inst]
        lappend unit [list $inst $gate]
      }
      lappend units $unit
    }
  }

  # Cut into chains of near equal length, never inside a synchronizer pair
  set count [dict get $chain_counts $root]
  set length [llength $members]
  set chain {}
  set taken 0
  set made 0
  set placed [llength [concat {*}$units]]
  if {$placed != [llength $members]} {
    error "scan: $placed of [llength $members] flops of $root ordered"
  }
  foreach unit $units {
    lappend chain {*}$unit
    incr taken [llength $unit]
    if {$made < $count - 1 && $taken >= round(double($length) * ($made + 1) / $count)} {
      lappend chains [list $root $chain]
      set chain {}
      incr made
    }
  }
  lappend chains [list $root $chain]
}
puts "flow: scan keeps $paired synchronizer first stages next to their second stages"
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
