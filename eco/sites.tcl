# Free sites, delay-cell places and launching-net loads, shared by the ECO's sessions

# Map the free sites of every row of the loaded block; every placed instance and blockage takes its sites
proc init_sites {} {
  global block db free_sites site_width row_height row_x0 row_y0 row_count row_orient
  global hold_cell hold_master hold_sites input_x input_y hold_search_rows hold_search_sites search
  set core [$block getCoreArea]
  set rows [$block getRows]
  set first_row [lindex $rows 0]
  set site_width [[$first_row getSite] getWidth]
  set row_height [[$first_row getSite] getHeight]
  set row_x0 [$core xMin]
  set row_y0 [$core yMin]
  set row_count [expr {([$core yMax] - $row_y0) / $row_height}]
  set row_sites [expr {([$core xMax] - $row_x0) / $site_width}]
  set free_sites [lrepeat $row_count [lrepeat $row_sites 1]]
  set row_orient [lrepeat $row_count R0]
  foreach row $rows {
    lassign [$row getOrigin] x y
    set index [expr {($y - $row_y0) / $row_height}]
    set first [expr {($x - $row_x0) / $site_width}]
    set last [expr {$first + [$row getSiteCount] - 1}]
    lset free_sites $index [lreplace [lindex $free_sites $index] $first $last {*}[lrepeat [$row getSiteCount] 0]]
    lset row_orient $index [$row getOrient]
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    take_sites [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take_sites [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }

  # The delay cell, its input pin, and the order in which sites around a scan input are tried
  set hold_master [$db findMaster $hold_cell]
  set hold_sites [expr {[$hold_master getWidth] / $site_width}]
  set input_box [lindex [[lindex [[$hold_master findMTerm A] getMPins] 0] getGeometry] 0]
  set input_x [expr {([$input_box xMin] + [$input_box xMax]) / 2}]
  set input_y [expr {([$input_box yMin] + [$input_box yMax]) / 2}]
  set search {}
  for {set row -$hold_search_rows} {$row <= $hold_search_rows} {incr row} {
    for {set site -$hold_search_sites} {$site <= $hold_search_sites} {incr site} {
      lappend search [list [expr {abs($row) * $row_height + abs($site) * $site_width}] $row $site]
    }
  }
  set search [lsort -integer -index 0 $search]
}

proc take_sites {x0 y0 x1 y1} {
  global free_sites site_width row_height row_x0 row_y0 row_count
  set first_row [expr {max(0, ($y0 - $row_y0) / $row_height)}]
  set last_row [expr {min($row_count - 1, ($y1 - $row_y0 - 1) / $row_height)}]
  for {set row $first_row} {$row <= $last_row} {incr row} {
    set sites [lindex $free_sites $row]
    set first [expr {max(0, ($x0 - $row_x0) / $site_width)}]
    set last [expr {min([llength $sites] - 1, ($x1 - $row_x0 - 1) / $site_width)}]
    if {$last >= $first} {
      lset free_sites $row [lreplace $sites $first $last {*}[lrepeat [expr {$last - $first + 1}] 1]]
    }
  }
}

# Half-perimeter of a list of pin places
proc half_perimeter {points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# The free site nearest a scan input at which the launching net's half-perimeter is at least old_length (none
# asked when it is empty) and under max_length (when given); the site is taken
proc hold_site {target_x target_y others old_length {max_length ""}} {
  global free_sites site_width row_height row_x0 row_y0 row_count row_orient search hold_sites input_x input_y
  global hold_master
  set centre_row [expr {($target_y - $row_y0) / $row_height}]
  set centre_site [expr {($target_x - $row_x0) / $site_width}]
  foreach candidate $search {
    lassign $candidate cost row_step site_step
    set row [expr {$centre_row + $row_step}]
    set site [expr {$centre_site + $site_step}]
    if {$row < 0 || $row >= $row_count || $site < 0} {
      continue
    }
    set sites [lindex $free_sites $row]
    if {$site + $hold_sites > [llength $sites] || [lsearch -exact [lrange $sites $site [expr {$site + $hold_sites - 1}]] 1] >= 0} {
      continue
    }
    set x [expr {$row_x0 + $site * $site_width}]
    set y [expr {$row_y0 + $row * $row_height}]
    set orient [lindex $row_orient $row]
    set pin_y [expr {$orient eq "MX" ? $y + [$hold_master getHeight] - $input_y : $y + $input_y}]
    set length [half_perimeter [concat $others [list [list [expr {$x + $input_x}] $pin_y]]]]
    if {($old_length ne "" && $length < $old_length) || ($max_length ne "" && $length >= $max_length)} {
      continue
    }
    lset free_sites $row [lreplace $sites $site [expr {$site + $hold_sites - 1}] {*}[lrepeat $hold_sites 1]]
    return [list $x $y $orient]
  }
  return {}
}

proc hold_site_take {x y} {
  global hold_master
  take_sites $x $y [expr {$x + [$hold_master getWidth]}] [expr {$y + [$hold_master getHeight]}]
}

proc free_cell_sites {inst} {
  global free_sites site_width row_height row_x0 row_y0 hold_sites
  lassign [$inst getLocation] x y
  set row [expr {($y - $row_y0) / $row_height}]
  set site [expr {($x - $row_x0) / $site_width}]
  set sites [lindex $free_sites $row]
  lset free_sites $row [lreplace $sites $site [expr {$site + $hold_sites - 1}] {*}[lrepeat $hold_sites 0]]
}

# Load of each launching net and its timing, on the layout's own extraction
proc extract_and_read {path} {
  extract_parasitics -ext_model_file $::env(RC_RULES)
  write_spef $path
  read_spef -corner slow $path
  read_spef -corner fast $path
}

proc net_loads {name} {
  set net [get_nets $name]
  set loads {}
  foreach corner {slow fast} {
    lappend loads [expr {[$net capacitance [sta::find_corner $corner] min] * 1e15}]
  }
  return $loads
}

# Read a round's DEF with the kit's views, the libraries and the given constraints
proc read_round {def sdc} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_libraries
  read_def $def
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Write a round's DEF once the wires of the given nets are taken out, with the list of those nets
proc write_round {def nets_path nets} {
  global block
  set names {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend names [$net getName]
  }
  set file [open $nets_path w]
  puts $file [join [lsort -unique $names] "\n"]
  close $file
  write_def $def
}
