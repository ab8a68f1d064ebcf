source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl

load_stage 2_floorplan

# GLOBAL PLACEMENT
# The placer weights nets by timing but keeps the netlist as it is, so that
# utilization is read on the outline's own cells; repair comes after stitching.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY)

# SCAN CHAINS
stitch_scan_chains $::env(SCAN_CHAINS) $::env(SCAN_IN) $::env(SCAN_OUT) \
  $::env(SCAN_NO_END) $::env(SCAN_BAND) BUFx2_ASAP7_75t_R
write_db $results/3_1_gplace.odb
write_def $results/3_1_gplace.def

# PORT BUFFERS
buffer_ports -inputs -outputs

# DESIGN RULES
# The fan-out limit is the flow's own, so that the scan enable and other wide
# nets get a buffer tree.
estimate_parasitics -placement
set_max_fanout $::env(SCAN_FANOUT) [current_design]
repair_design
detailed_placement

# TIMING
# Both corners are repaired, setup at SS and hold at FF, with ideal clocks.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_place
estimate_parasitics -placement
report_stage 3_place
