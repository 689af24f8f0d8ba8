# One ECO routing round in a scratch session: every net that the round did not change is held where it lies, as
# special wiring, so that the router can only add the changed nets around it. The changed nets' wiring is then
# spliced into the round's DEF (eco/splice.py); nothing else of this session is kept.

source [file join $::env(FLOW_DIR) common.tcl]
source [file join $::env(ECO_DIR) settings.tcl]
set round_def $::env(ECO_ROUND_DEF)
set round_nets $::env(ECO_ROUND_NETS)
set scratch_def $::env(ECO_SCRATCH_DEF)
set report_dir [file dirname $scratch_def]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $round_def
set block [ord::get_db_block]

set file [open $round_nets r]
set changed {}
foreach name [split [string trim [read $file]] "\n"] {
  dict set changed $name 1
}
close $file

# Hold: copy each unchanged net's wire, shape by shape, into special wiring, and drop the wire
set held 0
set bin_size [expr {int($release_bin * [[ord::get_db_tech] getDbUnitsPerMicron])}]
array set pin_layer_shapes {}
proc index_shape {name x0 y0 x1 y1} {
  global bin_size pin_layer_shapes
  for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
    for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
      lappend pin_layer_shapes($bx,$by) [list $name $x0 $y0 $x1 $y1]
    }
  }
}
set held_shapes 0
set unrouted {}
# In the local mode a held net's own wire is set aside, not destroyed, so that a released net gets it back
set mode [expr {[info exists ::env(ECO_ROUTING)] ? $::env(ECO_ROUTING) : "held"}]
set set_aside {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set wire [$net getWire]
  if {[dict exists $changed $name]} {
    # A changed net is routed; a kept launching net keeps what it has of its wire, and the router completes it
    continue
  }
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
      set layer [[$via getBottomLayer] getName]
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      set layer [[$shape getTechLayer] getName]
    }
    if {[lsearch -exact $pin_layers $layer] >= 0} {
      index_shape $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
    incr held_shapes
  }
  if {$mode eq "local"} {
    $wire detach
    dict set set_aside $name $wire
  } else {
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
if {[llength $unrouted] > 0} {
  error "eco: [llength $unrouted] unchanged nets have no wire, such as [lrange $unrouted 0 4]"
}
puts "eco: $held nets held ($held_shapes shapes), [dict size $changed] changed nets to route"

# Release a held net: it is routed again with the changed nets. In the local mode it gets its own wire back, which
# the router keeps except where it must make room.
proc release_net {name} {
  global block changed released mode set_aside
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if {$mode eq "local"} {
    [dict get $set_aside $name] attach $net
  }
  dict set changed $name 1
  lappend released $name
}

# Where the router found a pin of a changed net shut in by held metal in an earlier attempt (eco/route_rounds.sh
# lists them), release the held nets whose metal on the pin layers lies within the margin of that pin: they are
# routed again with the changed nets
set dbu_per_um [[ord::get_db_tech] getDbUnitsPerMicron]
set margin [expr {int($release_margin * $dbu_per_um)}]
set shut_pins {}
if {[info exists ::env(ECO_SHUT_PINS)] && [file exists $::env(ECO_SHUT_PINS)]} {
  set file [open $::env(ECO_SHUT_PINS) r]
  set shut_pins [lsort -unique [split [string trim [read $file]] "\n"]]
  close $file
}
set released {}
foreach pin $shut_pins {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco: shut-in pin $pin is not in the design"
  }
  set box [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  set near {}
  for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
    for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
      if {![info exists pin_layer_shapes($bx,$by)]} {
        continue
      }
      foreach entry $pin_layer_shapes($bx,$by) {
        lassign $entry name sx0 sy0 sx1 sy1
        if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0 && ![dict exists $changed $name]} {
          dict set near $name 1
        }
      }
    }
  }
  foreach name [dict keys $near] {
    release_net $name
  }
  puts "eco: $pin was shut in; released [join [lsort [dict keys $near]] {, }]"
}
puts "eco: [llength $released] held nets released around [llength $shut_pins] shut-in pins"

# Route the changed nets alone, the new ones at the spacing of changed_spacing from other metal, so that they add
# little coupling to the held nets beside them (a kept launching net keeps its own rule); the router stops on a pin
# that it cannot reach
set changed_spacing [dict get $changed_spacing $mode]
if {$changed_spacing ne ""} {
  if {[$block findNonDefaultRule eco_changed] eq "NULL"} {
    create_ndr -name eco_changed -spacing $changed_spacing
  }
  foreach name [dict keys $changed] {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      assign_ndr -ndr eco_changed -net $name
    }
  }
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -allow_congestion -congestion_report_file [file join $report_dir [file rootname [file tail $scratch_def]]_congestion.rpt]
detailed_route -output_drc [file join $report_dir [file rootname [file tail $scratch_def]]_drc.rpt] \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 0

# Where a changed net's new wire breaks a rule against held metal, release the held nets named by the router's
# violations, and route again: the router then moves them as in an ordinary incremental route
proc violation_nets {} {
  global block
  set names {}
  foreach category [$block getMarkerCategories] {
    foreach marker [$category getAllMarkers] {
      foreach source [$marker getSources] {
        if {[string match *_dbNet $source] && [$source isSpecial] && [$source getSigType] in {SIGNAL CLOCK}} {
          dict set names [$source getName] 1
        }
      }
    }
  }
  return [dict keys $names]
}

for {set fix 1} {$fix <= $release_attempts} {incr fix} {
  set violations [detailed_route_num_drvs]
  if {$violations == 0} {
    break
  }
  set names [violation_nets]
  puts "eco: $violations violations against held metal, fix $fix releases [llength $names] held nets: [join [lsort $names] {, }]"
  if {[llength $names] == 0} {
    break
  }
  global_route -start_incremental
  foreach name $names {
    release_net $name
    if {$changed_spacing ne "" && $mode ne "local"} {
      assign_ndr -ndr eco_changed -net $name
    }
  }
  global_route -end_incremental -congestion_report_file [file join $report_dir [file rootname [file tail $scratch_def]]_congestion_$fix.rpt]
  detailed_route -output_drc [file join $report_dir [file rootname [file tail $scratch_def]]_drc_$fix.rpt] \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 0
}
set file [open [file rootname $scratch_def].released w]
puts $file [join [lsort $released] "\n"]
close $file
set violations [detailed_route_num_drvs]
puts "eco: detailed route of the changed nets left $violations violations"
write_def $scratch_def
if {$violations > 0} {
  error "eco: $violations routing violations remain"
}
