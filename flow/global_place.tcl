# Global placement and scan stitching

source [file join $::env(FLOW_DIR) common.tcl]
load_stage 2_floorplan
flow_hook pre_place

# Place once for wire length, so that the chains can follow the cells
global_placement -skip_io -density $place_density
source [file join $::env(FLOW_DIR) scan_stitch.tcl]

# Place again with the chains and timing
global_placement -timing_driven -routability_driven -density $place_density

save_stage 3_1_gpl
estimate_parasitics -placement
report_stage 3_1_gpl
