# Repair on extracted wires after detailed routing, with rerouting of what
# changed, then a check of the wires; sourced by the routing stage.
# With ROUTED_DESIGN_REPAIR at 0 the rounds mend timing alone: the router's
# own limits on long wires and on nets over blocks are stricter than the
# libraries' and the constraints'.
set routed_args {}
if {$::env(ROUTED_DESIGN_REPAIR) eq "0"} {
  lappend routed_args -skip_design
}
repair_routed_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] {*}$routed_args
check_wiring
