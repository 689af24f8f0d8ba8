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
