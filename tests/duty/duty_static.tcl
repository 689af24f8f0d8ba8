# Static duty error of the clock roots

set_thread_count 1

# Read the routed layout at one corner
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(DUTY_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
read_spef $::env(LAYOUT_SPEF)

# Mode A with ideal 50% sources and propagated clocks
create_clock -name clk_pll_a -period 904.224 [get_ports clk_pll_a]
create_clock -name clk_smp_a -period 2034.505 [get_ports clk_smp_a]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_case_analysis 0 [get_pins {u_clocks.u_core_mux.u_gate_b/ENA u_clocks.u_smp_mux.u_gate_b/ENA}]
set_case_analysis $::env(DUTY_SCAN_LEVEL) [get_ports clk_scan]

# Read the late arrivals of a pin or port as {tag transition value} triples
proc arrivals {name} {
  set object [get_pins -quiet $name]
  if {[llength $object] == 0} {
    set object [sta::get_port_pin [get_ports $name]]
  }
  sta::redirect_string_begin
  report_arrival $object
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock edge rise_min rise_max fall_min fall_max]} {
      if {$rise_max ne "---"} {
        lappend found [list $clock$edge r $rise_max]
      }
      if {$fall_max ne "---"} {
        lappend found [list $clock$edge f $fall_max]
      }
    }
  }
  return $found
}

# Walk back from a root to its source port along the clocked input of each cell
proc trace_back {end_name} {
  set chain [list $end_name]
  set name $end_name
  while {1} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set net [get_nets $name]
    } else {
      set net [get_nets -of_objects $pin]
    }
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set driver [get_full_name $candidate]
    }
    if {$driver eq ""} {
      set port [get_ports -quiet -of_objects $net -filter "direction==input"]
      if {[llength $port] != 1} {
        error "no driver found for [get_full_name $net]"
      }
      return [linsert $chain 0 [get_full_name $port]]
    }
    if {$driver ne $name} {
      set chain [linsert $chain 0 $driver]
    }
    set instance [get_cells -of_objects [get_pins $driver]]
    set instance_name [get_full_name $instance]
    if {[llength [get_pins -quiet $instance_name/CLK]] == 1} {
      set input $instance_name/CLK
    } else {
      set input ""
      foreach candidate [get_pins -of_objects $instance -filter "direction==input"] {
        if {[llength [arrivals [get_full_name $candidate]]] > 0} {
          if {$input ne ""} {
            error "two clocked inputs at $instance_name"
          }
          set input [get_full_name $candidate]
        }
      }
      if {$input eq ""} {
        error "no clocked input at $instance_name"
      }
    }
    set chain [linsert $chain 0 $input]
    set name $input
  }
}

# Report every pin of each chain, one row a pin and edge
set out [open $::env(DUTY_OUT) w]
puts $out "point\tindex\tpin\tcell\ttag\ttransition\tarrival_ps"
foreach {point end_name} {core u_clocks.u_core_mux.u_test_mux/Y smp u_clocks.u_smp_mux.u_test_mux/Y cfg cfg_clk} {
  set index 0
  foreach name [trace_back $end_name] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
    } else {
      set cell port
    }
    set rows [arrivals $name]
    if {[llength $rows] == 0} {
      error "no arrival at $name"
    }
    foreach row $rows {
      puts $out "$point\t$index\t$name\t$cell\t[join $row \t]"
    }
    incr index
  }
}
close $out
puts "duty_static: wrote $::env(DUTY_OUT)"
