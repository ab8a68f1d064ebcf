# The 1 GHz grade (GRADE=1ghz), read after the level's own settings. Only
# the grade's values change here, so the 850 MHz levels keep their GDS.

GRADE_SUFFIX = _1ghz
SDC_FILE = constraints/$(DESIGN)_1ghz.sdc

# THRESHOLDS
# Synthesis maps to RVT and LVT, and the repairs may also take SLVT on the
# paths that still fail. The own SLVT check holds each level to 28%.
VT_TAGS = R L
SYNTH_LIBS := $(call corner_libs,SS)
VT_TAGS = R L SL

ifeq ($(DESIGN),pfx_lane)
# FLOORPLAN
# Revision A's outline, fixed: a core of 266 rows of 2,409 sites (130.086 x
# 71.820 um) in a die of 131.166 x 72.900 um, with revision A's SRAM places,
# pins and grid, which follow from the outline.
CORE_ROWS = 266
CORE_SITES = 2409
# Utilization at global placement follows from the cells, at most this.
MAX_UTILIZATION = 58

# REPAIR
# The flat check read lane paths up to 11 ps below the lane's sign-off in
# release 1.3, so the lane's repairs keep that much setup slack.
SETUP_MARGIN = 11

# SUPPLY
# The SRAMs' 3 mW at 850 MHz, scaled to 1 GHz, for the drop analysis.
MACRO_POWER = 0.0036
endif

ifeq ($(DESIGN),pfx_top)
LANE_VIEWS = build/pfx_lane_1ghz

# REPAIR
# After the taps are balanced, the ports' reference register is picked again
# on the routed wires before the routed repair.
ROUTED_CLOCK_TCL = top/routed_reference.tcl

# Every signal pin at revision A's place, from its pin definition.
PIN_PLACES = build/pfx_top/pfx_top.pins.def
endif
