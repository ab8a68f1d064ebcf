source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/views.tcl

load_stage 2_floorplan
source $::env(FLOW_DIR)/top/geometry.tcl

# SPINE
source $::env(FLOW_DIR)/top/spine.tcl

# GLOBAL PLACEMENT
# The placer weights nets by timing but leaves the netlist alone. Its own
# buffering of slew, load and fanout came to about 8,500 buffers, of which
# setup repair took out nearly half again (release 1.1); design repair
# below adds only what the limits need.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY)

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
# Setup at SS with ideal clocks. Hold waits for the tree: with ideal clocks
# every path between the top's registers and from its ports reads as short,
# and the buffers that this puts in would stay on setup paths once the
# skew is known.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACED_SETUP_MARGIN)

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_place
estimate_parasitics -placement
report_stage 3_place
