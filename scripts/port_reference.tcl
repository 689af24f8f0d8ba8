# Hold timing of every output port in one mode and corner, split into its parts: the port budgets count from the
# clock arrival at one reference register (the one nearest the mean arrival), so an output's hold slack moves with
# that choice as well as with its own path. Read by scripts/port_reference.py.

proc fail {message} {
  puts "FAIL: $message"
  exit 2
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set mode [need HOLD_MODE]
set corner [need HOLD_CORNER]
set table [need PORT_TABLE]
set label "port-reference: $mode $corner"

foreach lef [concat [need TECH_LEF] [need CELL_LEFS] [need MACRO_LEFS]] {
  read_lef $lef
}
foreach lib [concat [need HOLD_LIBS] [need MACRO_LIBS]] {
  read_liberty $lib
}
puts "$label reads [need HOLD_DEF]"
read_def $::env(HOLD_DEF)
read_spef [need HOLD_SPEF]
set ::clock_tree_built 1
read_sdc [need HOLD_SDC]
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(HOLD_SPEF)

# One line per output port with a hold check: slack, data arrival, the capture side's last clock pin (the reference
# register, or the port of a forwarded clock), its clock arrival, and the reconvergence credit
set out [open $table w]
puts $out [join {mode corner port slack_ps arrival_ps reference reference_ps credit_ps} "\t"]
set ports 0
foreach port [lsort [lmap object [all_outputs] {get_full_name $object}]] {
  set text ""
  with_output_to_variable text {
    report_checks -path_delay min -to [get_ports $port] -format full_clock_expanded -digits 4
  }
  if {[string match "*No paths found*" $text] || ![regexp {slack \((MET|VIOLATED)\)} $text]} {
    continue
  }
  set lines [split $text "\n"]
  set arrival ""
  set slack ""
  set credit 0.0
  set reference ""
  set reference_time ""
  set side data
  foreach line $lines {
    if {[regexp {^\s+(-?[\d.]+)\s+data arrival time} $line -> value] && $arrival eq ""} {
      set arrival $value
      set side capture
      continue
    }
    if {$side eq "capture"} {
      if {[regexp {^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\(} $line -> delay time pin]} {
        set reference $pin
        set reference_time $time
      } elseif {[regexp {^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay} $line -> delay time]} {
        # A forwarded clock's port: the report gives its latency alone
        set reference "clock-network"
        set reference_time $time
      } elseif {[regexp {^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism} $line -> value]} {
        set credit [expr {-$value}]
      } elseif {[regexp {^\s+(-?[\d.]+)\s+slack} $line -> value]} {
        set slack $value
      }
    }
  }
  if {$arrival eq "" || $slack eq "" || $reference eq ""} {
    close $out
    fail "cannot read the hold path of $port"
  }
  puts $out [join [list $mode $corner $port $slack $arrival $reference $reference_time $credit] "\t"]
  incr ports
}
close $out
if {$ports == 0} {
  fail "no output port has a hold path"
}

# How near the registers of each clock come to its mean arrival. The budgets count from the nearest; where the next
# one lies only a little further off, a layout change that moves the clock arrivals by more than the gap makes the
# next layout count from another register. The five nearest of each clock, ranked as the budgets rank them: by their
# distance from the mean at the session's corner, then by name.
if {[info commands ::clock_arrival::sinks] eq ""} {
  fail "the budgets' helper has no ::clock_arrival::sinks in this session"
}
set ranking [file rootname $table]_ranking.tsv
set out [open $ranking w]
puts $out [join {mode corner clock registers rank register offset_ps} "\t"]
set ranked_clocks 0
foreach clock [all_clocks] {
  if {[$clock is_virtual]} {
    continue
  }
  set name [get_name $clock]
  set offsets {}
  dict for {scene pins} [::clock_arrival::sinks $name] {
    set mean [::clock_arrival::mean $pins]
    dict for {pin time} $pins {
      set off [expr {abs($time - $mean)}]
      if {![dict exists $offsets $pin] || [dict get $offsets $pin] < $off} {
        dict set offsets $pin $off
      }
    }
  }
  if {[dict size $offsets] == 0} {
    continue
  }
  set rows [lmap {pin off} $offsets {list $off [get_full_name $pin]}]
  set rows [lsort -real -index 0 [lsort -index 1 $rows]]
  set rank 0
  foreach row [lrange $rows 0 4] {
    incr rank
    puts $out [join [list $mode $corner $name [dict size $offsets] $rank [lindex $row 1] [format %.6f [lindex $row 0]]] "\t"]
  }
  incr ranked_clocks
}
close $out
if {$ranked_clocks == 0} {
  fail "no clock reaches a register"
}
puts "$label $ranked_clocks clocks ranked in $ranking"
puts "$label $ports output ports in $table"
puts "$label session done"
