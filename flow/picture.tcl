# Layout picture

source [file join $::env(FLOW_DIR) settings.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "6_final"}]
read_def [file join $::env(STAGE_DIR) $stage.def]

# Leave out the power grid and the fill, so that cells and signal wires show
save_image -width $picture_width \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Fill\ cell false} \
  [file join $::env(STAGE_DIR) $stage.png]
