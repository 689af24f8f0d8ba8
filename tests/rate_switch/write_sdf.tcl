# Layout delays for the sweep

set_thread_count 1

# Read the routed layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SDF_LIBS) {
  read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
read_spef $::env(LAYOUT_SPEF)

# Drive and load the ports as the constraints do
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Write the delays with the flat names kept whole
write_sdf -divider . -digits 4 -no_timestamp $::env(SDF_OUT)
puts "write_sdf: [file size $::env(SDF_OUT)] bytes to $::env(SDF_OUT)"
