source $::env(FLOW_DIR)/common.tcl
if {$::env(DESIGN) eq "pfx_top"} {
  source $::env(FLOW_DIR)/top/views.tcl
}

load_stage 3_place 1
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# CLOCK NETS
# Revision A's tree moved with its sinks; its nets are repaired for slew and
# load at the new distances, and hold is repaired against the new skew.
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACED_SETUP_MARGIN)
if {$::env(HOLD_BEFORE_ROUTE)} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
}
detailed_placement
check_placement -verbose

save_stage 4_cts
estimate_parasitics -placement
report_clock_skew > $reports/4_cts_skew.rpt
report_stage 4_cts
