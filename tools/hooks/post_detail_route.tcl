# Timing repair on extracted wires after detailed routing
# scan_en is let free for this repair, so that its tree is held to the slew limit as at sign-off. It has no input
# delay in the functional modes, so no path starts from it.
unset_case_analysis [get_ports scan_en]
repair_routed_timing -hold_margin 0 -extract_args "-ext_model_file $::env(RC_RULES)" \
  -design_args "-slew_margin 10 -cap_margin 10"
set_case_analysis 0 [get_ports scan_en]
