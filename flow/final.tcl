# Final database, netlist and parasitics

source [file join $::env(FLOW_DIR) common.tcl]
load_stage 5_route 1
flow_hook pre_final

# Fill the rows after routing; fillers carry only the rails, so the wires stay as routed.
filler_placement $fill_cells
global_connect
check_placement
save_stage 6_final
write_verilog -remove_cells [concat $fill_cells $tap_cell] [file join $::env(STAGE_DIR) 6_final.v]

# Extract once, since the kit has one set of rules, and time both corners on it
extract_parasitics -ext_model_file $::env(RC_RULES)
set spef [file join $::env(STAGE_DIR) 6_final.spef]
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_stage 6_final
report_clock_skew > [file join $::env(STAGE_DIR) reports 6_final_skew.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $::env(STAGE_DIR) reports 6_final_electrical.txt]
report_cell_usage > [file join $::env(STAGE_DIR) reports 6_final_cells.txt]
