source $::env(FLOW_DIR)/common.tcl
if {$::env(DESIGN) eq "pfx_top"} {
  source $::env(FLOW_DIR)/top/views.tcl
}

# The clock tree came with revision A's database, so timing is read with
# propagated clocks from here on.
load_stage 2_floorplan 1
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# DESIGN RULES
estimate_parasitics -placement
repair_design
detailed_placement

# TIMING
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACED_SETUP_MARGIN)
if {$::env(HOLD_BEFORE_ROUTE)} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
}

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose

save_stage 3_place
estimate_parasitics -placement
report_stage 3_place
