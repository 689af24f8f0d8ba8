# Release 1.1 ECO on the routed 1.0 database

source [file join $::env(FLOW_DIR) common.tcl]
source [file join $::env(ECO_DIR) settings.tcl]
source [file join $::env(ECO_DIR) sites.tcl]
set block_name $::env(DESIGN)
set start_dir $::env(ECO_START)
set eco_dir $::env(STAGE_DIR)
file mkdir [file join $eco_dir reports]

# Load the 1.0 database with the parasitics of its sign-off extraction
set ::clock_tree_built 1
read_libraries
read_db [file join $start_dir 6_final.odb]
read_sdc $eco_sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set block [ord::get_db_block]
set db [ord::get_db]

# Routing of the changed nets (ECO_ROUTING, set by eco/eco.mk): router lets the router work on the whole database
# and move other wires; held runs the rounds of eco/route_rounds.sh instead, with every unchanged wire held; keep
# does the same but lets each launching net keep its 1.0 wire, cut only where it landed on the scan input; local,
# the release, is keep with each released net given back its own wire, for the router to repair where it must
set routing [expr {[info exists ::env(ECO_ROUTING)] ? $::env(ECO_ROUTING) : "router"}]
if {$routing ni {router held keep local}} {
  error "eco: ECO_ROUTING must be router, held, keep or local, not $routing"
}
puts "eco: routing of the changed nets: $routing"

# Take the fill out, hold every start cell where it is, and, in the router mode, open an incremental route over
# the edits
remove_fillers
if {$routing eq "router"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $layer_adjustment
  global_route -start_incremental
}
set start_status {}
foreach inst [$block getInsts] {
  lappend start_status $inst [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Find the scan inputs that a flop or latch feeds with less than the target slack
set short {}
set port_fed 0
set scan_inputs 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDF* [[$inst getMaster] getName]] || [string match ${spare_prefix}_* $name]} {
    continue
  }
  incr scan_inputs
  set pin [get_pins -of_objects [get_cells $name] -filter "name == SI"]
  set slack [get_property $pin slack_min]
  if {$slack >= $hold_target} {
    continue
  }
  set path [find_timing_paths -path_delay min -to $pin -corner fast]
  set start [get_full_name [get_property $path startpoint]]
  if {[string first / $start] < 0} {
    incr port_fed
    continue
  }
  lappend short [list $name $slack $start]
}
puts "eco: $scan_inputs scan inputs, [llength $short] under $hold_target ps from a flop or latch, $port_fed fed by a port"

# Free sites of every row, after the fill is taken out
init_sites

extract_and_read [file join $eco_dir reports eco_start.spef]
set start_load {}
foreach entry $short {
  set net [[[$block findInst [lindex $entry 0]] findITerm SI] getNet]
  dict set start_load [$net getName] [net_loads [$net getName]]
}
set launches {}

# Put delay cells in front of each short scan input, next to its flop
set log [open [file join $eco_dir reports eco_hold_cells.tsv] w]
puts $log "flop\tslack_ps\tstart\tcells"
set added 0
set shorter 0
set hold_cells {}
set landings {}
foreach entry $short {
  lassign $entry name slack start
  set inst [$block findInst $name]
  set scan_input [$inst findITerm SI]
  lassign [$scan_input getAvgXY] found x y
  set landing {}
  foreach shape [$scan_input getGeometries] {
    lassign $shape layer box
    lappend landing [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set others {}
  foreach iterm [[$scan_input getNet] getITerms] {
    if {$iterm ne $scan_input} {
      lassign [$iterm getAvgXY] found pin_x pin_y
      lappend others [list $pin_x $pin_y]
    }
  }
  set old_length [half_perimeter [concat $others [list [list $x $y]]]]
  set count [expr {int(ceil(($hold_target - $slack) / $hold_cell_min_delay))}]
  set load $scan_input
  for {set i 0} {$i < $count} {incr i} {
    incr added
    set place [hold_site $x $y $others [expr {$i == $count - 1 ? $old_length : ""}]]
    if {$place eq "" && $i == $count - 1} {
      incr shorter
      set place [hold_site $x $y $others ""]
    }
    if {$place eq ""} {
      error "eco: no free site near $name"
    }
    lassign $place site_x site_y orient

    # Wire the cell in by hand, so that the router keeps what it can of the launching net's wire
    set hold_inst [odb::dbInst_create $block $hold_master ${hold_prefix}_$added]
    $hold_inst setOrient $orient
    $hold_inst setLocation $site_x $site_y
    set launch_net [$load getNet]
    set delayed_net [odb::dbNet_create $block ${hold_prefix}_${added}_net]
    $load disconnect
    $load connect $delayed_net
    [$hold_inst findITerm Y] connect $delayed_net
    [$hold_inst findITerm A] connect $launch_net
    lappend hold_cells $hold_inst
    $hold_inst setPlacementStatus LOCKED
    set load [$hold_inst findITerm A]
  }
  lappend launches [list [$launch_net getName] $hold_inst $others $x $y [dict get $start_load [$launch_net getName]]]
  lappend landings [list [$launch_net getName] $landing]
  puts $log [format "%s\t%.2f\t%s\t%d" $name $slack $start $count]
}
close $log
puts "eco: $added delay cells inserted, $shorter where no free site kept the launching net's length"

# Spare groups: a grid over the rows, and more groups where a control register is out of reach of the grid
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}

proc in_macro {x y boxes margin} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
      return 1
    }
  }
  return 0
}

# Clock sources: the cells on the nets that lead to a clock net's driver through the inputs of combinational cells and
# the clock pins of sequential ones without being clock nets themselves (the divider, the inverter and buffer after
# it, the test multiplexers and their select), and the cells on clock nets that a port drives (the root gates). Their
# nets carry a fraction of a femtofarad, so a spare group's tie net beside them moves every arrival of that clock: in
# the modes of spare_clock_modes, no group and no moved spare comes within spare_clock_clearance of one.
proc clock_sources {} {
  global block
  set found {}
  set todo {}
  set cells {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    dict set found [$net getName] 1
    lappend todo $net
    if {[llength [$net getBTerms]] > 0} {
      foreach iterm [$net getITerms] {
        dict set cells [[$iterm getInst] getName] 1
      }
    }
  }
  while {[llength $todo] > 0} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inputs {}
      set sequential 0
      foreach term [[$iterm getInst] getITerms] {
        if {[$term isInputSignal] || [[$term getMTerm] getSigType] eq "CLOCK"} {
          lappend inputs $term
          if {[[$term getMTerm] getSigType] eq "CLOCK"} {
            set sequential 1
          }
        }
      }
      foreach term $inputs {
        if {$sequential && [[$term getMTerm] getSigType] ne "CLOCK"} {
          continue
        }
        set next [$term getNet]
        if {$next eq "NULL" || [$next isSpecial] || [dict exists $found [$next getName]]} {
          continue
        }
        dict set found [$next getName] 1
        lappend todo $next
        foreach other [$next getITerms] {
          dict set cells [[$other getInst] getName] 1
        }
      }
    }
  }
  set boxes {}
  foreach name [lsort [dict keys $cells]] {
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  return $boxes
}
set clock_source_boxes {}
if {$routing in $spare_clock_modes} {
  set clock_source_boxes [clock_sources]
  puts "eco: [llength $clock_source_boxes] clock source cells, kept $spare_clock_clearance um from spare cells"
}

# Whether a box, in microns, comes within spare_clock_clearance of a clock source cell
proc near_clock_source {x0 y0 x1 y1} {
  global clock_source_boxes spare_clock_clearance
  foreach box $clock_source_boxes {
    lassign $box cx0 cy0 cx1 cy1
    if {$cx0 < $x1 + $spare_clock_clearance && $cx1 > $x0 - $spare_clock_clearance
        && $cy0 < $y1 + $spare_clock_clearance && $cy1 > $y0 - $spare_clock_clearance} {
      return 1
    }
  }
  return 0
}

# Free area in bins of eight rows, so that each group goes where its cells fit
set bin [expr {8 * [microns [[[lindex [$block getRows] 0] getSite] getHeight]]}]
set bin_columns [expr {int(ceil(([microns [$core xMax]] - [microns [$core xMin]]) / $bin))}]
set bin_rows [expr {int(ceil(([microns [$core yMax]] - [microns [$core yMin]]) / $bin))}]
array set used {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set bx0 [expr {[microns [$box xMin]] - [microns [$core xMin]]}]
  set by0 [expr {[microns [$box yMin]] - [microns [$core yMin]]}]
  set bx1 [expr {[microns [$box xMax]] - [microns [$core xMin]]}]
  set by1 [expr {[microns [$box yMax]] - [microns [$core yMin]]}]
  for {set column [expr {max(0, int($bx0 / $bin))}]} {$column <= min($bin_columns - 1, int($bx1 / $bin))} {incr column} {
    for {set row [expr {max(0, int($by0 / $bin))}]} {$row <= min($bin_rows - 1, int($by1 / $bin))} {incr row} {
      set overlap_x [expr {min($bx1, ($column + 1) * $bin) - max($bx0, $column * $bin)}]
      set overlap_y [expr {min($by1, ($row + 1) * $bin) - max($by0, $row * $bin)}]
      if {$overlap_x > 0 && $overlap_y > 0} {
        set key $column,$row
        if {![info exists used($key)]} {
          set used($key) 0.0
        }
        set used($key) [expr {$used($key) + $overlap_x * $overlap_y}]
      }
    }
  }
}
set group_area 0.0
foreach {label cell copies} $spare_mix {
  set master [$db findMaster $cell$spare_vt]
  set group_area [expr {$group_area + $copies * [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Half the width and height of a group's cells around its centre, as placed below (four to a row)
set group_half_width [expr {2.0 * $spare_cell_step + 1.0}]
set group_half_height [expr {2.0 * [microns [[[lindex [$block getRows] 0] getSite] getHeight]]}]

# Move a group's centre to the nearest bin with room for twice its cells, away from the clock sources, and take that
# room
proc free_bin {x y} {
  global bin bin_columns bin_rows used core group_area group_half_width group_half_height
  set column [expr {int(($x - [microns [$core xMin]]) / $bin)}]
  set row [expr {int(($y - [microns [$core yMin]]) / $bin)}]
  for {set ring 0} {$ring < 10} {incr ring} {
    set best {}
    for {set c [expr {$column - $ring}]} {$c <= $column + $ring} {incr c} {
      for {set r [expr {$row - $ring}]} {$r <= $row + $ring} {incr r} {
        if {max(abs($c - $column), abs($r - $row)) != $ring || $c < 0 || $r < 0 || $c >= $bin_columns || $r >= $bin_rows} {
          continue
        }
        set taken [expr {[info exists used($c,$r)] ? $used($c,$r) : 0.0}]
        set gx [expr {[microns [$core xMin]] + ($c + 0.5) * $bin}]
        set gy [expr {[microns [$core yMin]] + ($r + 0.5) * $bin}]
        if {$bin * $bin - $taken >= 2.0 * $group_area
            && ![near_clock_source [expr {$gx - $group_half_width}] [expr {$gy - $group_half_height}] \
                   [expr {$gx + $group_half_width}] [expr {$gy + $group_half_height}]]} {
          set distance [expr {abs($c - $column) + abs($r - $row)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $c $r]
          }
        }
      }
    }
    if {$best ne ""} {
      lassign $best distance c r
      set used($c,$r) [expr {([info exists used($c,$r)] ? $used($c,$r) : 0.0) + $group_area}]
      return [list [expr {[microns [$core xMin]] + ($c + 0.5) * $bin}] [expr {[microns [$core yMin]] + ($r + 0.5) * $bin}]]
    }
  }
  error "eco: no free bin near $x $y"
}

set centers {}
set x0 [microns [$core xMin]]
set y0 [microns [$core yMin]]
set x1 [microns [$core xMax]]
set y1 [microns [$core yMax]]
set columns [expr {int(floor(($x1 - $x0) / $spare_pitch))}]
set rows [expr {int(floor(($y1 - $y0) / $spare_pitch))}]
set x_step [expr {($x1 - $x0) / $columns}]
set y_step [expr {($y1 - $y0) / $rows}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x0 + ($column + 0.5) * $x_step}]
    set y [expr {$y0 + ($row + 0.5) * $y_step}]
    if {![in_macro $x $y $macro_boxes 2.0]} {
      lappend centers [concat [free_bin $x $y] grid]
    }
  }
}
set grid_groups [llength $centers]

# Registers of the control units, in a fixed order
set control_registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set unit [lindex [split $name .] 0]
  set master [$inst getMaster]
  if {[lsearch -exact $spare_units $unit] < 0 || ![$master isSequential] || [$master isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend control_registers [list $name [microns $x] [microns $y]]
}
set control_registers [lsort -index 0 $control_registers]

proc reach {x y centers} {
  set best 1e9
  foreach center $centers {
    lassign $center cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Add a group at the mean of the uncovered registers near the first uncovered one, until all are in reach
while 1 {
  set uncovered {}
  foreach register $control_registers {
    lassign $register name x y
    if {[reach $x $y $centers] > $spare_reach} {
      lappend uncovered $register
    }
  }
  if {[llength $uncovered] == 0} {
    break
  }
  lassign [lindex $uncovered 0] name fx fy
  set sum_x 0.0
  set sum_y 0.0
  set near 0
  foreach register $uncovered {
    lassign $register name x y
    if {abs($x - $fx) + abs($y - $fy) <= $spare_reach} {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr near
    }
  }
  lappend centers [concat [free_bin [expr {$sum_x / $near}] [expr {$sum_y / $near}]] control]
}
puts "eco: [llength $centers] spare groups, $grid_groups on the grid and [expr {[llength $centers] - $grid_groups}] for the control units ([llength $control_registers] registers)"

# Create the groups: every input on the group's low tie, every output open, all kept from resizing and removal
set spare_count 0
set spare_names {}
set spare_intended {}
set spare_row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set group 0
set groups_log [open [file join $eco_dir reports spare_groups.tsv] w]
puts $groups_log "group\tx_um\ty_um\tkind\tcells"
foreach center $centers {
  lassign $center cx cy kind
  set group_name [format "%s_g%02d" $spare_prefix $group]
  set tie_net [odb::dbNet_create $block ${group_name}_tie_lo]
  set slot 0
  foreach {label cell copies} $spare_mix {
    set master [$db findMaster $cell$spare_vt]
    for {set copy 0} {$copy < $copies} {incr copy} {
      set inst [odb::dbInst_create $block $master ${group_name}_${label}_$copy]
      set x_offset [expr {($slot % 4 - 1.5) * $spare_cell_step}]
      set y_offset [expr {($slot / 4 - 1.5) * $spare_row_height}]
      $inst setLocation [dbu [expr {$cx + $x_offset}]] [dbu [expr {$cy + $y_offset}]]
      dict set spare_intended [$inst getName] [list [dbu [expr {$cx + $x_offset}]] [dbu [expr {$cy + $y_offset}]]]
      $inst setPlacementStatus PLACED
      incr slot
      incr spare_count
      lappend spare_names [$inst getName]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set iterm [$inst findITerm [$mterm getName]]
        if {[$mterm getIoType] eq "INPUT" || ($label eq "tielo" && [$mterm getName] eq $spare_tie_low_pin)} {
          $iterm connect $tie_net
        }
      }
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  puts $groups_log [format "%s\t%.1f\t%.1f\t%s\t%d" $group_name $cx $cy $kind $slot]
  incr group
}
close $groups_log
global_connect
puts "eco: $spare_count spare cells in $group groups"

# Legalize the new cells around the locked start cells, then free the start cells again
detailed_placement
foreach {inst status} $start_status {
  $inst setPlacementStatus $status
}
foreach inst $hold_cells {
  $inst setPlacementStatus PLACED
}

# In the local mode a spare cell does not stand under 1.0 wire: where held metal on spare_clear_layers crosses one
# of its signal pins, the router can reach that pin only by moving the held net, so the spare moves to a free site,
# within spare_move_rows and spare_move_sites of where the legalizer put it, where no wire of another net crosses
# any of its pins; of those, the one nearest the cell's place in its group
if {$routing in $spare_clear_modes} {
  set clear_bin [dbu 1.0]
  array set clear_shapes {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {[lsearch -exact $spare_clear_layers $layer] < 0} {
        continue
      }
      set entry [list $net [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      for {set bx [expr {[$shape xMin] / $clear_bin}]} {$bx <= [$shape xMax] / $clear_bin} {incr bx} {
        for {set by [expr {[$shape yMin] / $clear_bin}]} {$by <= [$shape yMax] / $clear_bin} {incr by} {
          lappend clear_shapes($bx,$by) $entry
        }
      }
    }
  }

  # The signal pins of an instance where it stands, each crossed by another net's wire or not
  proc pins_crossed {inst} {
    global clear_bin clear_shapes
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer box
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        for {set bx [expr {$x0 / $clear_bin}]} {$bx <= $x1 / $clear_bin} {incr bx} {
          for {set by [expr {$y0 / $clear_bin}]} {$by <= $y1 / $clear_bin} {incr by} {
            if {![info exists clear_shapes($bx,$by)]} {
              continue
            }
            foreach entry $clear_shapes($bx,$by) {
              lassign $entry net sx0 sy0 sx1 sy1
              if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
                return 1
              }
            }
          }
        }
      }
    }
    return 0
  }

  init_sites
  set moves {}
  foreach {label cell copies} $spare_mix {
    set master [$db findMaster $cell$spare_vt]
    set width_sites [expr {[$master getWidth] / $site_width}]
    foreach name [lsort [lsearch -all -inline -glob $spare_names ${spare_prefix}_g*_${label}_*]] {
      set inst [$block findInst $name]
      if {![pins_crossed $inst]} {
        continue
      }
      lassign [$inst getLocation] start_x start_y
      set start_orient [$inst getOrient]
      set centre_row [expr {($start_y - $row_y0) / $row_height}]
      set centre_site [expr {($start_x - $row_x0) / $site_width}]
      set free_sites [lreplace $free_sites $centre_row $centre_row \
        [lreplace [lindex $free_sites $centre_row] $centre_site [expr {$centre_site + $width_sites - 1}] \
          {*}[lrepeat $width_sites 0]]]
      lassign [dict get $spare_intended $name] intended_x intended_y
      set candidates {}
      for {set row -$spare_move_rows} {$row <= $spare_move_rows} {incr row} {
        for {set site -$spare_move_sites} {$site <= $spare_move_sites} {incr site} {
          set x [expr {$start_x + $site * $site_width}]
          set y [expr {$start_y + $row * $row_height}]
          lappend candidates [list [expr {abs($x - $intended_x) + abs($y - $intended_y)}] $row $site \
                                   [expr {abs($row) * $row_height + abs($site) * $site_width}]]
        }
      }
      set found 0
      foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate cost row_step site_step move
        set row [expr {$centre_row + $row_step}]
        set site [expr {$centre_site + $site_step}]
        if {$row < 0 || $row >= $row_count || $site < 0} {
          continue
        }
        set sites [lindex $free_sites $row]
        if {$site + $width_sites > [llength $sites]
            || [lsearch -exact [lrange $sites $site [expr {$site + $width_sites - 1}]] 1] >= 0} {
          continue
        }
        $inst setOrient [lindex $row_orient $row]
        $inst setLocation [expr {$row_x0 + $site * $site_width}] [expr {$row_y0 + $row * $row_height}]
        set box [$inst getBBox]
        if {[pins_crossed $inst] || [near_clock_source [microns [$box xMin]] [microns [$box yMin]] \
                                       [microns [$box xMax]] [microns [$box yMax]]]} {
          continue
        }
        lset free_sites $row [lreplace $sites $site [expr {$site + $width_sites - 1}] {*}[lrepeat $width_sites 1]]
        lappend moves [list $name [microns $move]]
        set found 1
        break
      }
      if {!$found} {
        # No clear site in reach: the spare stays where the legalizer put it
        $inst setOrient $start_orient
        $inst setLocation $start_x $start_y
        take_sites $start_x $start_y [expr {$start_x + [$master getWidth]}] [expr {$start_y + [$master getHeight]}]
        puts "eco: no free site clear of 1.0 wire near $name, which stays"
      }
    }
  }
  set farthest 0.0
  foreach move $moves {
    set farthest [expr {max($farthest, [lindex $move 1])}]
  }
  puts [format "eco: %d spare cells moved clear of 1.0 wire on %s, by %.2f um at most" [llength $moves] \
    [join $spare_clear_layers /] $farthest]
}
check_placement

# Reach of the placed groups from the control registers
set group_places {}
foreach center $centers {
  set index [llength $group_places]
  set group_name [format "%s_g%02d" $spare_prefix $index]
  set sum_x 0.0
  set sum_y 0.0
  set cells 0
  foreach {label cell copies} $spare_mix {
    for {set copy 0} {$copy < $copies} {incr copy} {
      set box [[$block findInst ${group_name}_${label}_$copy] getBBox]
      set sum_x [expr {$sum_x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      set sum_y [expr {$sum_y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
      incr cells
    }
  }
  lappend group_places [list [expr {$sum_x / $cells}] [expr {$sum_y / $cells}]]
}
set worst_reach 0.0
foreach register $control_registers {
  lassign $register name x y
  set distance [reach $x $y $group_places]
  if {$distance > $worst_reach} {
    set worst_reach $distance
    set worst_register $name
  }
}
puts [format "eco: every control register within %.1f um of a placed spare group (farthest %s)" $worst_reach $worst_register]


if {$routing ne "router"} {
  # Held routing: hand the edits to the routing rounds (eco/route_rounds.sh). The nets of every new cell are
  # routed, and every other net keeps its 1.0 wiring, which the rounds hold; eco/finish.tcl writes the database.
  # In the keep mode the launching nets keep their wires, which eco/cut_landings.py cuts off the scan inputs.
  set changed {}
  set kept {}
  foreach launch $launches {
    dict set kept [lindex $launch 0] 1
  }
  foreach inst [concat $hold_cells [lmap name $spare_names {$block findInst $name}]] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && !($routing in {keep local} && [dict exists $kept [$net getName]])} {
        dict set changed [$net getName] $net
      }
    }
  }
  set rounds_dir [file join $eco_dir rounds]
  file mkdir $rounds_dir
  set nets_path [file join $rounds_dir eco_1.nets]
  write_round [file join $rounds_dir eco_1.def] $nets_path [dict values $changed]
  if {$routing in {keep local}} {
    set file [open $nets_path a]
    puts $file [join [lsort [dict keys $kept]] "\n"]
    close $file
    set file [open [file join $rounds_dir landings.tsv] w]
    puts $file "net\tscan_input_shapes"
    foreach landing $landings {
      lassign $landing net_name shapes
      puts $file "$net_name\t[join [lmap shape $shapes {join $shape { }}] {;}]"
    }
    close $file
  }
  puts "eco: [dict size $changed] changed nets to route, [expr {$routing in {keep local} ? [dict size $kept] : 0}]\
    launching nets kept, every other net held"

  # What the rounds and the final session need: each launching net with its delay cell and 1.0 load, and the cells
  # and nets kept from resizing and removal, which a DEF does not carry
  set file [open [file join $rounds_dir launches.tcl] w]
  foreach launch $launches {
    lassign $launch net_name cell others x y old_loads
    puts $file [list $net_name [$cell getName] $others $x $y $old_loads]
  }
  close $file
  set file [open [file join $rounds_dir dont_touch.tcl] w]
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      puts $file [list inst [$inst getName]]
    }
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      puts $file [list net [$net getName]]
    }
  }
  close $file
} else {
  # Route the new and changed nets; the router keeps the other wires where it can
  global_route -end_incremental -congestion_report_file [file join $eco_dir reports eco_congestion.rpt]
  detailed_route -output_drc [file join $eco_dir reports eco_route_drc.rpt] \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 0
  set violations [detailed_route_num_drvs]
  puts "eco: detailed route left $violations violations"

  # Move a delay cell further out wherever its launching net came out lighter than in 1.0, and route again
  foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}_* [$inst getName]]} {
      set box [$inst getBBox]
      take_sites [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  for {set round 1} {$round <= $load_rounds} {incr round} {
    extract_and_read [file join $eco_dir reports eco_round_$round.spef]
    set lighter {}
    foreach launch $launches {
      lassign $launch net_name cell others x y old_loads
      set deficit 0.0
      foreach old $old_loads new [net_loads $net_name] {
        set deficit [expr {max($deficit, $old - $new)}]
      }
      if {$deficit > $load_tolerance} {
        lappend lighter [list $cell $others $x $y $deficit]
      }
    }
    puts "eco: round $round, [llength $lighter] launching nets lighter than in 1.0 by more than $load_tolerance fF"
    if {[llength $lighter] == 0 || $round == $load_rounds} {
      break
    }
    global_route -start_incremental
    set moved 0
    foreach entry $lighter {
      lassign $entry cell others x y deficit
      lassign [[$cell findITerm A] getAvgXY] found pin_x pin_y
      set length [expr {[half_perimeter [concat $others [list [list $pin_x $pin_y]]]] + [dbu [expr {$deficit / $wire_cap_per_um}]]}]
      free_cell_sites $cell
      set place [hold_site $x $y $others $length]
      if {$place eq ""} {
        lassign [$cell getLocation] site_x site_y
        hold_site_take $site_x $site_y
        continue
      }
      lassign $place site_x site_y orient
      $cell setOrient $orient
      $cell setLocation $site_x $site_y
      incr moved
    }
    global_route -end_incremental
    detailed_route -output_drc [file join $eco_dir reports eco_route_drc_$round.rpt] \
      -bottom_routing_layer [lindex [split $signal_layers -] 0] \
      -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 0
    set violations [detailed_route_num_drvs]
    puts "eco: round $round moved $moved delay cells, detailed route left $violations violations"
  }

  # Report how far the delay cells lie from their flops
  set far_hold 0
  set worst_hold 0.0
  foreach entry $short {
    set flop [$block findInst [lindex $entry 0]]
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
  puts [format "eco: delay cells lie up to %.1f um from their flops, %d over 5 um" $worst_hold $far_hold]

  # Fill the rows again and write the ECO database
  filler_placement $fill_cells
  global_connect
  check_placement
  save_stage 6_final
  write_verilog -remove_cells [concat $fill_cells $tap_cell] [file join $eco_dir 6_final.v]
  if {$violations > 0} {
    error "eco: $violations routing violations remain"
  }

  # Extract the ECO layout and time it as the final stage does
  extract_parasitics -ext_model_file $::env(RC_RULES)
  set spef [file join $eco_dir 6_final.spef]
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  report_stage 6_final
  report_cell_usage > [file join $eco_dir reports 6_final_cells.txt]
  file copy -force [file join $start_dir scan_chains.tsv] [file join $eco_dir scan_chains.tsv]
}
