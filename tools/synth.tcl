# Synthesis of copepodin_cal

set top $::env(DESIGN)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# Read the slow-corner libraries, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# Bar cells without a scan twin and the platform's congested sizes
set_dont_use $::env(DONT_USE_CELLS)

# Keep registers as written, for the register-level check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top

# Keep kit cells placed by hand in the clock wrappers
set hand_cells [get_cells -hierarchical -quiet -filter "ref_name =~ *_ASAP7_75t_*"]
puts "synth: [llength $hand_cells] kit cells instantiated in the RTL"
if {[llength $hand_cells] > 0} {
  set_dont_touch $hand_cells
}

# Gate register banks where the enable is shared
set_clock_gating -cells $::env(CLOCK_GATE_CELL) -min_bits $::env(CLOCK_GATE_MIN_BITS) {*}$::env(CLOCK_GATE_SCOPE)

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_design_area > $out/synth_area.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 4 > $out/synth_paths.txt
write_register_record -flat $out/synth_registers.tsv
write_netlist -flat $out/$top.v
