# Spare cell groups

source [file join $::env(FLOW_DIR) common.tcl]
load_stage 3_place
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc centre_of {inst} {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_leaf_gate {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] && ![string match u_clocks.* [$inst getName]]}]
}

# Trace the clock network from the clock ports through combinational cells, clock gates and the divider
set clock_nets [dict create]
set todo {}
foreach port $clock_ports {
  set term [$block findBTerm $port]
  if {$term ne "NULL" && [$term getNet] ne "NULL"} {
    dict set clock_nets [[$term getNet] getName] [$term getNet]
    lappend todo [$term getNet]
  }
}
while {[llength $todo] > 0} {
  set net [lindex $todo end]
  set todo [lrange $todo 0 end-1]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    set master [$inst getMaster]
    set pin [[$load getMTerm] getName]
    if {![$load isInputSignal] || [$master isBlock]} {
      continue
    }
    if {[string match ICG* [$master getName]]} {
      if {$pin ne "CLK"} {
        continue
      }
    } elseif {[$master isSequential] && !($pin eq "CLK" && [string match $divider_cells [$inst getName]])} {
      continue
    }
    foreach output [$inst getITerms] {
      set next [$output getNet]
      if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $clock_nets [$next getName]]} {
        dict set clock_nets [$next getName] $next
        lappend todo $next
      }
    }
  }
}

# Clock source cells: the drivers of the clock network up to the root gates, every cell on a net that a clock port
# drives, and every cell on the nets that lead into those drivers (the test multiplexers' select among them). Their
# nets carry a fraction of a femtofarad, so a tie net beside one moves that clock's arrival everywhere.
set source_cells [dict create]
set seen [dict create]
set todo {}
dict for {name net} $clock_nets {
  if {[llength [$net getBTerms]] > 0} {
    foreach iterm [$net getITerms] {
      dict set source_cells [[$iterm getInst] getName] 1
    }
  }
  set driver [driver_of $net]
  if {$driver eq "" || [is_leaf_gate $driver]} {
    continue
  }
  dict set source_cells [$driver getName] 1
  lappend todo $driver
}
while {[llength $todo] > 0} {
  set inst [lindex $todo end]
  set todo [lrange $todo 0 end-1]
  set sequential [expr {[[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]}]
  foreach input [$inst getITerms] {
    set net [$input getNet]
    if {![$input isInputSignal] || $net eq "NULL" || [$net isSpecial]
        || ($sequential && [[$input getMTerm] getName] ne "CLK")} {
      continue
    }
    if {[dict exists $clock_nets [$net getName]] || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      dict set source_cells [[$iterm getInst] getName] 1
    }
    set driver [driver_of $net]
    if {$driver ne ""} {
      lappend todo $driver
    }
  }
}
set source_boxes {}
foreach name [lsort [dict keys $source_cells]] {
  lappend source_boxes [box_microns [[$block findInst $name] getBBox]]
}
puts "flow: [dict size $clock_nets] clock nets, [llength $source_boxes] clock source cells kept\
  $spare_clock_clearance um from spare cells"

proc near_clock_source {x0 y0 x1 y1} {
  global source_boxes spare_clock_clearance
  foreach box $source_boxes {
    lassign $box cx0 cy0 cx1 cy1
    if {$cx0 < $x1 + $spare_clock_clearance && $cx1 > $x0 - $spare_clock_clearance
        && $cy0 < $y1 + $spare_clock_clearance && $cy1 > $y0 - $spare_clock_clearance} {
      return 1
    }
  }
  return 0
}

# Map the room of the rows and the area of the cells in bins of eight rows
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set bin [expr {8 * $row_height}]
set bin_columns [expr {int(ceil(($core_x1 - $core_x0) / $bin))}]
set bin_rows [expr {int(ceil(($core_y1 - $core_y0) / $bin))}]

proc add_to_bins {array_name box} {
  upvar #0 $array_name bins
  global bin bin_columns bin_rows core_x0 core_y0
  lassign $box x0 y0 x1 y1
  set x0 [expr {$x0 - $core_x0}]
  set x1 [expr {$x1 - $core_x0}]
  set y0 [expr {$y0 - $core_y0}]
  set y1 [expr {$y1 - $core_y0}]
  for {set column [expr {max(0, int($x0 / $bin))}]} {$column <= min($bin_columns - 1, int($x1 / $bin))} {incr column} {
    for {set row [expr {max(0, int($y0 / $bin))}]} {$row <= min($bin_rows - 1, int($y1 / $bin))} {incr row} {
      set overlap_x [expr {min($x1, ($column + 1) * $bin) - max($x0, $column * $bin)}]
      set overlap_y [expr {min($y1, ($row + 1) * $bin) - max($y0, $row * $bin)}]
      if {$overlap_x > 0 && $overlap_y > 0} {
        set key $column,$row
        set bins($key) [expr {([info exists bins($key)] ? $bins($key) : 0.0) + $overlap_x * $overlap_y}]
      }
    }
  }
}

array set room {}
array set used {}
foreach row [$block getRows] {
  add_to_bins room [box_microns [$row getBBox]]
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [box_microns [$inst getBBox]]
  } else {
    add_to_bins used [box_microns [$inst getBBox]]
  }
}

proc in_macro {x y margin} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
      return 1
    }
  }
  return 0
}

# Area of one group, and half its extent as the cells are set out below (four to a row)
# The extent takes one more row and cell step on each side, because legalizing can move a cell that far and the
# clearance from the clock sources must still hold after it.
set group_area 0.0
foreach {label cell copies} $spare_mix {
  set master [$db findMaster $cell$spare_vt]
  set group_area [expr {$group_area + $copies * [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set group_half_width [expr {3.0 * $spare_cell_step + 1.0}]
set group_half_height [expr {3.0 * $row_height}]

# The nearest bin whose free room, with that of the bins beside it, holds twice a group, clear of the clock
# sources. The group's area is then taken from it.
proc free_bin {x y} {
  global bin bin_columns bin_rows room used core_x0 core_y0 group_area group_half_width group_half_height
  set column [expr {int(($x - $core_x0) / $bin)}]
  set row [expr {int(($y - $core_y0) / $bin)}]
  for {set ring 0} {$ring < 10} {incr ring} {
    set best {}
    for {set c [expr {$column - $ring}]} {$c <= $column + $ring} {incr c} {
      for {set r [expr {$row - $ring}]} {$r <= $row + $ring} {incr r} {
        if {max(abs($c - $column), abs($r - $row)) != $ring || $c < 0 || $r < 0
            || $c >= $bin_columns || $r >= $bin_rows} {
          continue
        }
        set free 0.0
        foreach key [list [expr {$c - 1}],$r $c,$r [expr {$c + 1}],$r $c,[expr {$r - 1}] $c,[expr {$r + 1}]] {
          set free [expr {$free + ([info exists room($key)] ? $room($key) : 0.0)
                          - ([info exists used($key)] ? $used($key) : 0.0)}]
        }
        set gx [expr {$core_x0 + ($c + 0.5) * $bin}]
        set gy [expr {$core_y0 + ($r + 0.5) * $bin}]
        if {$free >= 2.0 * $group_area
            && ![near_clock_source [expr {$gx - $group_half_width}] [expr {$gy - $group_half_height}] \
                   [expr {$gx + $group_half_width}] [expr {$gy + $group_half_height}]]} {
          set distance [expr {abs($c - $column) + abs($r - $row)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $c $r $gx $gy]
          }
        }
      }
    }
    if {$best ne ""} {
      lassign $best distance c r gx gy
      set used($c,$r) [expr {([info exists used($c,$r)] ? $used($c,$r) : 0.0) + $group_area}]
      return [list $gx $gy]
    }
  }
  error "spares: no free bin near $x $y"
}

# Place group centres on the grid, off the macros
set centres {}
set columns [expr {int(floor(($core_x1 - $core_x0) / $spare_pitch))}]
set rows [expr {int(floor(($core_y1 - $core_y0) / $spare_pitch))}]
set x_step [expr {($core_x1 - $core_x0) / $columns}]
set y_step [expr {($core_y1 - $core_y0) / $rows}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * $x_step}]
    set y [expr {$core_y0 + ($row + 0.5) * $y_step}]
    if {![in_macro $x $y $macro_halo]} {
      lappend centres [concat [free_bin $x $y] grid]
    }
  }
}
set grid_groups [llength $centres]

# Collect the control units' registers
set control_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $spare_units [lindex [split [$inst getName] .] 0]] < 0 || ![$master isSequential]
      || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  lappend control_registers [concat [list [$inst getName]] [centre_of $inst]]
}
set control_registers [lsort -index 0 $control_registers]

proc reach {x y centres} {
  set best 1e9
  foreach centre $centres {
    lassign $centre cx cy
    set best [expr {min($best, abs($x - $cx) + abs($y - $cy))}]
  }
  return $best
}

# Groups for the control registers out of reach of the given places, each at the mean of those near the first one
proc control_centres {places} {
  global control_registers spare_reach
  set added {}
  while 1 {
    set uncovered {}
    foreach register $control_registers {
      lassign $register name x y
      if {[reach $x $y [concat $places $added]] > $spare_reach} {
        lappend uncovered $register
      }
    }
    if {[llength $uncovered] == 0} {
      return $added
    }
    lassign [lindex $uncovered 0] first_name first_x first_y
    set sum_x 0.0
    set sum_y 0.0
    set near 0
    foreach register $uncovered {
      lassign $register name x y
      if {abs($x - $first_x) + abs($y - $first_y) <= $spare_reach} {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr near
      }
    }
    set centre [free_bin [expr {$sum_x / $near}] [expr {$sum_y / $near}]]
    if {[reach $first_x $first_y [list $centre]] > $spare_reach} {
      error "spares: no room for a spare group within $spare_reach um of $first_name"
    }
    lappend added [concat $centre control]
  }
}

# Create one group around its centre, every input on the group's low tie and every output open
set spare_count 0
set spare_flops {}
set group_names {}
proc create_group {cx cy kind} {
  global block db spare_prefix spare_mix spare_vt spare_cell_step spare_tie_low_pin row_height
  global spare_count spare_flops group_names group_cells
  set group_name [format "%s_g%02d" $spare_prefix [llength $group_names]]
  lappend group_names $group_name
  set tie_net [odb::dbNet_create $block ${group_name}_tie_lo]
  set created {}
  foreach {label cell copies} $spare_mix {
    set master [$db findMaster $cell$spare_vt]
    for {set copy 0} {$copy < $copies} {incr copy} {
      set slot [llength $created]
      set inst [odb::dbInst_create $block $master ${group_name}_${label}_$copy]
      $inst setLocation [dbu [expr {$cx + ($slot % 4 - 1.5) * $spare_cell_step}]] \
        [dbu [expr {$cy + ($slot / 4 - 1.5) * $row_height}]]
      $inst setPlacementStatus PLACED
      lappend created $inst
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {([$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK")
            || ($label eq "tielo" && [$mterm getName] eq $spare_tie_low_pin)} {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }

      # The tree builder stops on a flop kept from change, so only the other spares are kept.
      if {[$master isSequential]} {
        lappend spare_flops [list $inst $group_name $cx $cy $kind]
      } else {
        $inst setDoNotTouch 1
      }
    }
  }
  $tie_net setDoNotTouch 1
  dict set group_cells $group_name [llength $created]
  incr spare_count [llength $created]
  return $created
}

# Legalize new cells around every other cell, held where it stands
proc legalize {cells} {
  set start_status {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells $inst] < 0} {
      lappend start_status $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $start_status {
    $inst setPlacementStatus PLACED
  }
}

# Centre of each group's placed cells
proc group_places {} {
  set places {}
  foreach group_name $::group_names {
    set sum_x 0.0
    set sum_y 0.0
    set cells 0
    foreach {label cell copies} $::spare_mix {
      for {set copy 0} {$copy < $copies} {incr copy} {
        lassign [centre_of [[ord::get_db_block] findInst ${group_name}_${label}_$copy]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr cells
      }
    }
    lappend places [list [expr {$sum_x / $cells}] [expr {$sum_y / $cells}]]
  }
  return $places
}

# Create the groups and legalize them, then add groups where legalizing left a control register out of reach
set centres [concat $centres [control_centres $centres]]
puts "flow: [llength $centres] spare groups, $grid_groups on the grid and [expr {[llength $centres] - $grid_groups}]\
  for the control units ([llength $control_registers] registers)"
set created {}
foreach centre $centres {
  lappend created {*}[create_group {*}$centre]
}
global_connect
legalize $created
for {set round 1} {$round <= 3} {incr round} {
  set extra [control_centres [group_places]]
  if {[llength $extra] == 0} {
    break
  }
  set created {}
  foreach centre $extra {
    lappend created {*}[create_group {*}$centre]
  }
  global_connect
  legalize $created
  puts "flow: [llength $extra] spare groups added for control registers that legalizing left out of reach"
}
check_placement
puts "flow: $spare_count spare cells in [llength $group_names] groups"

# Check the reach of the placed groups and their clearance from the clock sources
set near_sources 0
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}_* [$inst getName]] && [near_clock_source {*}[box_microns [$inst getBBox]]]} {
    puts "flow: [$inst getName] lies within $spare_clock_clearance um of a clock source cell"
    incr near_sources
  }
}
set places [group_places]
set worst_reach 0.0
set worst_register ""
foreach register $control_registers {
  lassign $register name x y
  set distance [reach $x $y $places]
  if {$distance > $worst_reach} {
    set worst_reach $distance
    set worst_register $name
  }
}
puts [format "flow: every control register within %.1f um of a placed spare group (farthest %s)" $worst_reach \
  $worst_register]
if {$near_sources > 0} {
  error "spares: $near_sources spare cells within $spare_clock_clearance um of a clock source cell"
}
if {$worst_reach > $spare_reach} {
  error "spares: $worst_register lies [format %.1f $worst_reach] um from the nearest spare group"
}

# Registers that may lend a spare flop their clock: every flop outside the clock controller
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || ![regexp {^(DFF|SDF)} [$master getName]]
      || [string match u_clocks.* [$inst getName]] || [string match ${spare_prefix}_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    lappend registers [concat [list $inst $net] [centre_of $inst]]
  }
}

# Clock each spare flop from the unit under it. The nearest register gives the net, and a leaf gate's output is
# replaced by that gate's input, because a leaf-gated clock runs only while its bank is written. The ungated roots
# that run between rounds keep their trees inside the clock control region, so a spare flop farther than the spare
# reach from that region takes the clock of the next register that has a root gate instead.
set region_box [lindex [[$block findRegion clock_control] getBoundaries] 0]
lassign [box_microns $region_box] region_x0 region_y0 region_x1 region_y1
proc region_gap {x y} {
  global region_x0 region_y0 region_x1 region_y1
  set dx [expr {max($region_x0 - $x, 0.0, $x - $region_x1)}]
  set dy [expr {max($region_y0 - $y, 0.0, $y - $region_y1)}]
  return [expr {$dx + $dy}]
}
set report [open [file join $::env(STAGE_DIR) reports spares.tsv] w]
puts $report [join {group x_um y_um reason cells flop clock net source register} "\t"]
set clock_counts [dict create]
foreach entry $spare_flops {
  lassign $entry flop group_name cx cy kind
  lassign [centre_of $flop] fx fy
  set ranked {}
  foreach register $registers {
    lassign $register inst net x y
    lappend ranked [list [expr {abs($x - $fx) + abs($y - $fy)}] $inst $net]
  }
  set chosen ""
  foreach candidate [lsort -real -index 0 $ranked] {
    lassign $candidate distance register net
    set driver [driver_of $net]
    if {$driver ne "" && [is_leaf_gate $driver]} {
      set net [[$driver findITerm CLK] getNet]
      set driver [driver_of $net]
    }
    if {$driver ne "" && [dict exists $spare_clock_sources [$driver getName]]} {
      if {[dict get $spare_clock_sources [$driver getName]] in $spare_region_clocks
          && [region_gap $fx $fy] > $spare_reach} {
        continue
      }
      set chosen [list $register $net $driver]
      break
    }
  }
  if {$chosen eq ""} {
    error "spares: no register near [$flop getName] has a root gate or an ungated root for its clock"
  }
  lassign $chosen register net driver
  [$flop findITerm CLK] connect $net
  set clock [dict get $spare_clock_sources [$driver getName]]
  dict incr clock_counts $clock
  puts $report [join [list $group_name [format %.1f $cx] [format %.1f $cy] $kind [dict get $group_cells $group_name] \
                       [$flop getName] $clock [$net getName] [$driver getName] [$register getName]] "\t"]
}
close $report
set counts {}
dict for {clock count} $clock_counts {
  lappend counts "$count on $clock"
}
puts "flow: [llength $spare_flops] spare flops clocked, [join $counts {, }]"

save_stage 3_place
estimate_parasitics -placement
report_stage 3_place
