# Revision B of one level, an ECO on revision A's final database. The level's
# own settings (flow/$(DESIGN).mk) are read first; these replace the stages
# that revision B redoes.

REVISION_SUFFIX = _revb
ECO_START_DB = build/$(DESIGN)/6_final.odb

# Each lane gives up this much at its pin edge, and the top twice that at its
# north edge (doc/plan.rst, Floorplan).
ECO_LANE_CUT = 3.51

# STAGES
# The outline stage starts from revision A; placement repairs and legalizes
# from there, and the clock tree is kept and mended. Routing, fill, GDS and
# views are the level's own stages.
FLOORPLAN_FROM = $(ECO_START_DB)
PLACE_TCL = ../eco/place.tcl
CTS_TCL = ../eco/tree.tcl

ifeq ($(DESIGN),pfx_lane)
FLOORPLAN_TCL = ../eco/lane_outline.tcl
LEVEL_PARTS = final views equivalence utilization
endif

ifeq ($(DESIGN),pfx_top)
ifneq ($(ECO_LANE_CUT),$(TOP_REVB_LANE_CUT))
$(error the lane cut $(ECO_LANE_CUT) differs from the top's TOP_REVB_LANE_CUT $(TOP_REVB_LANE_CUT))
endif
FLOORPLAN_TCL = ../eco/top_outline.tcl
ECO_START_DEF = build/pfx_top/6_final.def
FLOORPLAN_FROM = $(ECO_START_DB) $(ECO_START_DEF)
LANE_VIEWS = build/pfx_lane_revb

# With the north row 7.02 um lower against a mesh laid from the south edge,
# an M8 strap would overlap the north lanes' top edge by 28 nm, too little
# for a via, and the grid builder gives up. Straps 0.3 um lower keep every
# strap edge at least 0.3 um from a lane edge.
TOP_M8_OFFSET = 1.05
LEVEL_PARTS = final views utilization

# The repair stages are revision A's (flow/pfx_top.mk). Sign-off read the
# register bridge's clock 10 ps later than the flow here, and setup 4.5 ps
# below it on one path, so setup keeps 30 ps in the flow (doc/plan.rst,
# Repair margins). The taps are balanced on revision B's own routes.
SETUP_MARGIN = 30
ROUTED_CLOCK_TCL = ../eco/tap_balance.tcl
endif

# Utilization is read on the start placement with revision A's cells of
# global placement, which sized both outlines, and is 56% here.
UTILIZATION_CELLS_OF = build/$(DESIGN)/3_1_gplace.def
ECO_UTILIZATION = 56

# The netlist is frozen: repairs may size, buffer and swap thresholds only.
ECO_KEEP_LOGIC = 1

ECO_SETTINGS = ECO_START_DB ECO_START_DEF ECO_LANE_CUT ECO_KEEP_LOGIC
LEVEL_SETTINGS += $(ECO_SETTINGS)
export ECO_START_DB ECO_START_DEF ECO_LANE_CUT ECO_KEEP_LOGIC
