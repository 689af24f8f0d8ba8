# Load check after an ECO routing round, on the layout's own extraction: a delay cell whose launching net came out
# lighter than in 1.0 (by more than load_tolerance at either corner) moves further from the launch. Where the
# launching flop's functional setup slack is under setup_guard, the slow-corner load must lie within
# critical_tolerance below and load_excess above its 1.0 value, and the fast-corner load must not be lighter: the
# delay cell moves closer when the net is too heavy. Only the moved cells' nets are routed again in the next round.

source [file join $::env(FLOW_DIR) common.tcl]
source [file join $::env(ECO_DIR) settings.tcl]
source [file join $::env(ECO_DIR) sites.tcl]
set round $::env(ECO_ROUND)
set rounds_dir $::env(ECO_ROUNDS_DIR)

read_round [file join $rounds_dir routed_$round.def] $setup_sdc
set block [ord::get_db_block]
set db [ord::get_db]
init_sites

set launches {}
set file [open [file join $rounds_dir launches.tcl] r]
while {[gets $file line] >= 0} {
  lappend launches $line
}
close $file

extract_and_read [file join $rounds_dir loads_$round.spef]
set lighter {}
set heavier 0
set report [open [file join $rounds_dir loads_$round.tsv] w]
puts $report "net\tdelay_cell\tslow_change_fF\tfast_change_fF\tsetup_ps"
foreach launch $launches {
  lassign $launch net_name cell_name others x y old_loads
  set changes {}
  foreach old $old_loads new [net_loads $net_name] {
    lappend changes [expr {$new - $old}]
  }
  lassign $changes slow_change fast_change
  set deficit [expr {-min($slow_change, $fast_change)}]
  set driver [[[$block findNet $net_name] getFirstOutput] getName]
  set setup [get_property [get_pins $driver] slack_max]
  if {$setup < $setup_guard} {
    # A launch with little setup slack keeps its slow-corner load within the band, and may be lighter there by the
    # delay cell's smaller rising input load
    if {$slow_change < -$critical_tolerance || $fast_change < -$load_tolerance} {
      lappend lighter [list [$block findInst $cell_name] $others $x $y $deficit]
      puts $report [format "%s\t%s\t%.3f\t%.3f\t%.1f" $net_name $cell_name $slow_change $fast_change $setup]
    } elseif {$slow_change > $load_excess} {
      lappend lighter [list [$block findInst $cell_name] $others $x $y [expr {-$slow_change}]]
      incr heavier
      puts $report [format "%s\t%s\t%.3f\t%.3f\t%.1f" $net_name $cell_name $slow_change $fast_change $setup]
    }
  } elseif {$deficit > $load_tolerance} {
    lappend lighter [list [$block findInst $cell_name] $others $x $y $deficit]
    puts $report [format "%s\t%s\t%.3f\t%.3f\t%.1f" $net_name $cell_name $slow_change $fast_change $setup]
  }
}
close $report
puts "eco: round $round, [expr {[llength $lighter] - $heavier}] launching nets lighter than in 1.0, $heavier heavier\
  at the slow corner by more than $load_excess fF at a launch with under $setup_guard ps of setup slack"
# In the keep and local modes a launching net keeps its 1.0 wire; when its delay cell moves, the net goes back to that cut wire
# (eco/route_rounds.sh) and the router completes it to the new place
set keep [expr {[info exists ::env(ECO_ROUTING)] && $::env(ECO_ROUTING) in {keep local}}]
if {[llength $lighter] == 0 || $round >= $load_rounds} {
  set file [open [file join $rounds_dir last_round] w]
  puts $file $round
  close $file
  exit
}

set moved {}
foreach entry $lighter {
  lassign $entry cell others x y deficit
  lassign [[$cell findITerm A] getAvgXY] found pin_x pin_y
  set current [half_perimeter [concat $others [list [list $pin_x $pin_y]]]]
  set length [expr {$current + [dbu [expr {$deficit / $wire_cap_per_um}]]}]
  free_cell_sites $cell
  set place [hold_site $x $y $others $length [expr {$deficit < 0 ? $current : ""}]]
  if {$place eq ""} {
    lassign [$cell getLocation] site_x site_y
    hold_site_take $site_x $site_y
    continue
  }
  lassign $place site_x site_y orient
  $cell setOrient $orient
  $cell setLocation $site_x $site_y
  lappend moved $cell
}
if {[llength $moved] == 0} {
  puts "eco: round $round found no free site for any of them"
  set file [open [file join $rounds_dir last_round] w]
  puts $file $round
  close $file
  exit
}
set nets {}
set reset {}
foreach cell $moved {
  if {$keep} {
    lappend reset [[[$cell findITerm A] getNet] getName]
    lappend nets [[$cell findITerm Y] getNet]
  } else {
    foreach pin {A Y} {
      lappend nets [[$cell findITerm $pin] getNet]
    }
  }
}
set next [expr {$round + 1}]
write_round [file join $rounds_dir eco_$next.def] [file join $rounds_dir eco_$next.nets] $nets
if {$keep} {
  set file [open [file join $rounds_dir eco_$next.nets] a]
  puts $file [join [lsort -unique $reset] "\n"]
  close $file
  set file [open [file join $rounds_dir reset_$next.nets] w]
  puts $file [join [lsort -unique $reset] "\n"]
  close $file
}
puts "eco: round $round moved [llength $moved] delay cells, [expr {[llength [lsort -unique $nets]] + [llength [lsort -unique $reset]]}] nets to route again"
