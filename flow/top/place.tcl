source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/top/views.tcl
source $::env(FLOW_DIR)/top/scan.tcl

load_stage 2_floorplan
source $::env(FLOW_DIR)/top/geometry.tcl

# SPINE
source $::env(FLOW_DIR)/top/spine.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SCAN CHAINS
stitch_top_chains [dict create clk $::env(TOP_CLK_CHAINS) reg_clk $::env(TOP_REG_CLK_CHAINS)] \
  $::env(SCAN_IN) $::env(SCAN_OUT) $::env(SCAN_NO_END) $::env(SCAN_BAND) BUFx2_ASAP7_75t_R
write_db $results/3_1_gplace.odb
write_def $results/3_1_gplace.def

# The regions have set the groups in order along the spine, and go now.
# Buffers that repairs add join no region, and the placer keeps such cells
# out of every region, so they would land in the channels and at the die's
# edges, far from their nets.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# PORT BUFFERS
buffer_ports -inputs -outputs

# DESIGN RULES
estimate_parasitics -placement
repair_design
detailed_placement
write_db $results/3_2_repair_design.odb
write_def $results/3_2_repair_design.def

# TIMING
# Setup at SS and hold at FF, with ideal clocks.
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
