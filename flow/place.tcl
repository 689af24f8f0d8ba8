# Port buffers, electrical repair and detailed placement

source [file join $::env(FLOW_DIR) common.tcl]
load_stage 3_1_gpl
flow_hook pre_place

# Buffer every port that switches, then repair slew, capacitance and fanout
buffer_ports -inputs -outputs

# Inputs that the port buffering passed over (the reset, scan inputs stitched after synthesis) get one by hand.
set block [ord::get_db_block]
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [lsearch $clock_ports [$term getName]] >= 0} {
    continue
  }
  set bare 0
  foreach load [$net getITerms] {
    if {![regexp {^BUF} [[[$load getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set name [string map {[ _ ] _} [$term getName]]
    puts "flow: buffer at input [$term getName]"
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name input_buffer_$name \
      -net_name ${name}_buffered
    set_dont_touch [get_cells input_buffer_${name}*]
  }
}

# The scan inputs are timed from zero hold delay at the mean clock arrival in scan shift, and the later repairs
# see only the functional modes, so each scan input gets a delay cell behind its port buffer.
foreach term [$block getBTerms] {
  if {![string match scan_in* [$term getName]] || [$term getNet] eq "NULL"} {
    continue
  }
  set name [string map {[ _ ] _} [$term getName]]
  set port_net [$term getNet]
  foreach load [$port_net getITerms] {
    set buffer [$load getInst]
    foreach output [$buffer getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        insert_buffer -buffer_cell $scan_in_delay_cell -net [[$output getNet] getName] \
          -buffer_name scan_delay_$name -net_name ${name}_delayed
        set_dont_touch [get_cells scan_delay_${name}*]
      }
    }
    break
  }
}

estimate_parasitics -placement
repair_design -max_utilization $repair_max_utilization
repair_tie_fanout -separation 1.0 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1.0 [lindex $tie_high 0]/[lindex $tie_high 1]

detailed_placement
check_placement -verbose
save_stage 3_place
estimate_parasitics -placement
report_stage 3_place
