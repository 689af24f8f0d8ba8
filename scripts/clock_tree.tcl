# Clock insertion delay and skew per domain

proc fail {message} {
  puts "FAIL: $message"
  exit 2
}

proc need {name {files 1}} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  foreach path [expr {$files ? $::env($name) : {}}] {
    if {![file isfile $path]} {
      fail "$name: $path not found"
    }
  }
  return $::env($name)
}

set mode [need CLOCK_MODE 0]
if {![regexp {^func_([AB])$} $mode -> rate]} {
  fail "mode $mode is not func_A or func_B"
}
set side [string tolower $rate]

# Domains of the mode and their limits (ps)
set domains [list \
  core   clk_pll_$side 350.0 \
  sample clk_smp_$side 350.0 \
  cfg    clk_cfg       420.0]
set skew_limit 80.0

# Flops left out of balancing: root-gate enables, the divider, the mux flops and the reset synchronizers
set excluded_patterns {u_clocks.u_*_gate.* u_clocks.u_divider.* u_clocks.u_*_mux.* u_clocks.u_*_reset.*}

# Read the routed layout at the slow corner
puts "clock_tree: $mode, layout [need CLOCK_DEF]"
foreach lef [concat [need TECH_LEF] [need CELL_LEFS] [need MACRO_LEFS]] {
  read_lef $lef
}
foreach lib [concat [need SLOW_LIBS] [need MACRO_LIBS]] {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)
puts "clock_tree: parasitics [need CLOCK_SPEF]"
read_spef $::env(CLOCK_SPEF)

# Read the mode's constraints as they stand after the tree
set ::clock_tree_built 1
puts "clock_tree: constraints [need CLOCK_SDC]"
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

proc excluded {name} {
  foreach pattern $::excluded_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Sort the register and macro clock pins into domains
foreach {domain clock limit} $domains {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    fail "clock $clock is not defined in $mode"
  }
  set arrivals($domain) {}
}
set excluded_list {}
set unclocked 0
set spares 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
    continue
  }
  set name [string map {\\ {}} [get_full_name $pin]]
  set arrival [get_property $pin arrival_max_rise]
  if {[excluded [get_full_name $cell]]} {
    lappend excluded_list [list $name $arrival]
    continue
  }
  set clocks [lmap item [get_property $pin clocks] {get_name $item}]
  set placed 0
  foreach {domain clock limit} $domains {
    if {$clock in $clocks} {
      lappend arrivals($domain) [list $name $arrival]
      set placed 1
    }
  }
  if {!$placed} {
    incr unclocked
    if {[string match spare_* [get_full_name $cell]]} {
      incr spares
    }
  }
}

puts "clock_tree: [llength $excluded_list] clock pins left out of balancing"
foreach entry [lsort -index 0 $excluded_list] {
  puts [format "clock_tree: excluded %-60s %8.1f ps" {*}$entry]
}
if {$unclocked > 0} {
  puts "clock_tree: $unclocked clock pins carry none of the mode's domain clocks, $spares of them on spare cells"
}

# The forwarded clock counts with clk_cfg for insertion delay
set port_arrival [get_property [sta::get_port_pin [get_ports cfg_clk]] arrival_max_rise]

set misses 0
foreach {domain clock limit} $domains {
  set entries [lsort -real -index 1 $arrivals($domain)]
  if {[llength $entries] == 0} {
    fail "no clock pins in the $domain domain ($clock)"
  }
  lassign [lindex $entries 0] early_pin early
  lassign [lindex $entries end] late_pin late
  set skew [expr {$late - $early}]
  puts [format "clock_tree: %-6s %-10s %5d pins, insertion %6.1f ps (%s), earliest %6.1f ps (%s), skew %5.1f ps" \
    $domain $clock [llength $entries] $late $late_pin $early $early_pin $skew]
  if {$late > $limit} {
    puts [format "MISS: %s insertion delay %.1f ps is over %.0f ps" $domain $late $limit]
    incr misses
  }
  if {$skew > $skew_limit} {
    puts [format "MISS: %s skew %.1f ps is over %.0f ps" $domain $skew $skew_limit]
    incr misses
  }
  puts [format "FIGURE %s_insertion_%s_ps %.1f" $domain $mode $late]
  puts [format "FIGURE %s_skew_%s_ps %.1f" $domain $mode $skew]
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
  set means($domain) $mean
}

puts [format "clock_tree: cfg_clk port at %.1f ps, %.1f ps from the clk_cfg registers' mean" \
  $port_arrival [expr {$port_arrival - $means(cfg)}]]
if {$port_arrival > 420.0} {
  puts [format "MISS: cfg_clk port insertion delay %.1f ps is over 420 ps" $port_arrival]
  incr misses
}
puts [format "FIGURE cfg_clk_port_%s_ps %.1f" $mode $port_arrival]

puts "FIGURE clock_tree_${mode}_misses $misses"
exit [expr {$misses > 0 ? 1 : 0}]
