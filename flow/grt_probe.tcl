source $::env(FLOW_DIR)/common.tcl

# The worst setup path to PROBE_PINS from the tree stage, on the placement
# estimate and on a first global route with no repair between them.
load_stage 4_cts 1
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
set pins [get_pins $::env(PROBE_PINS)]

estimate_parasitics -placement
report_checks -path_delay max -to $pins -fields {fanout capacitance slew} -digits 1 > $reports/probe_placement.rpt

global_route
estimate_parasitics -global_routing
report_checks -path_delay max -to $pins -fields {fanout capacitance slew} -digits 1 > $reports/probe_global_route.rpt
