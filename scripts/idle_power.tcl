# Power of one activity window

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

# Read the routed layout at the typical corner, as the power figures are
foreach lef [concat [need TECH_LEF] [need CELL_LEFS] [need MACRO_LEFS]] {
  read_lef $lef
}
foreach lib [concat [need TYP_LIBS] [need MACRO_LIBS]] {
  read_liberty $lib
}
read_def [need POWER_DEF]
read_spef [need POWER_SPEF]
set ::clock_tree_built 1
read_sdc [need POWER_SDC]
set_propagated_clock [all_clocks]

# Annotate the window's activity
puts "power: activity [need POWER_VCD], scope $::env(POWER_SCOPE)"
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power -digits 6

# Write the power of every cell that draws any, for the breakdown by clock branch
set scene [sta::cmd_scene]
if {[info exists ::env(POWER_INSTANCES)]} {
  set out [open $::env(POWER_INSTANCES) w]
  foreach inst [get_cells *] {
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    if {$total != 0.0 || $leakage != 0.0} {
      puts $out "[get_full_name $inst]\t[get_property $inst ref_name]\t$internal\t$switching\t$leakage"
    }
  }
  close $out
  puts "power: cell powers in $::env(POWER_INSTANCES)"
}

# Write the signal pins of every cell, which the breakdown traces the clock branches through
if {[info exists ::env(POWER_CONNECTIONS)]} {
  set out [open $::env(POWER_CONNECTIONS) w]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        puts $out "[$inst getName]\t[[$inst getMaster] getName]\t[[$iterm getMTerm] getName]\t[$iterm getIoType]\t[$net getName]"
      }
    }
  }
  close $out
  puts "power: connections in $::env(POWER_CONNECTIONS)"
}

# Write each spare flop's share of the pin capacitance on its clock net, with the net's driver, so that the
# breakdown can count that share of the net's switching power as the spare's
if {[info exists ::env(POWER_SPARE_CLOCKS)]} {
  set out [open $::env(POWER_SPARE_CLOCKS) w]
  foreach pin [get_pins -quiet spare_*/CLK] {
    set net [$pin net]
    if {$net eq "NULL"} {
      continue
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    set load [$net pin_capacitance $scene max]
    if {[llength $drivers] != 1 || $load <= 0.0} {
      continue
    }
    set share [expr {[[$pin liberty_port] capacitance $scene max] / $load}]
    puts $out "[get_full_name [$pin instance]]\t[get_full_name [[lindex $drivers 0] instance]]\t$share"
  }
  close $out
  puts "power: spare clock loads in $::env(POWER_SPARE_CLOCKS)"
}
