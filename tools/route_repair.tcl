# Repair on extracted wires after detailed routing, with rerouting of what
# changed, then a check of the wires; sourced by the routing stage.
repair_routed_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
check_wiring
