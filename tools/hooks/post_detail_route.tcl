# Timing repair on extracted wires after detailed routing
repair_routed_timing -hold_margin 0 -extract_args "-ext_model_file $::env(RC_RULES)" \
  -design_args "-slew_margin 10 -cap_margin 10"
