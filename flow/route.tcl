source $::env(FLOW_DIR)/common.tcl

load_stage 4_cts 1

# GLOBAL ROUTE
# Timing is repaired on the global routes, and the routes follow the moved
# cells before detailed routing.
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
global_route -congestion_report_file $reports/5_route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(PLACED_SETUP_MARGIN)
if {$::env(HOLD_BEFORE_ROUTE)} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
}
detailed_placement
check_placement -verbose
global_route -congestion_report_file $reports/5_route_congestion.rpt
estimate_parasitics -global_routing
write_db $results/5_1_grt.odb
report_stage 5_1_grt

# DETAILED ROUTE
set route_args [list -bottom_routing_layer M2 -top_routing_layer $::env(TOP_LAYER)]
detailed_route -output_drc $reports/5_route_drc.rpt {*}$route_args
if {$::env(ROUTED_CLOCK_TCL) ne ""} {
  source $::env(FLOW_DIR)/$::env(ROUTED_CLOCK_TCL)
}
if {$::env(POST_ROUTE_TCL) ne ""} {
  source $::env(POST_ROUTE_TCL)
}

save_stage 5_route
