# SOURCES
RTL_FILES = rtl/pfx_pkg.sv rtl/pfx_clock_gate.sv rtl/pfx_sync.sv rtl/pfx_sram_256x64.sv \
  rtl/pfx_lane.sv rtl/pfx_lane_inbuf.sv rtl/pfx_decoder.sv rtl/pfx_posbuf.sv rtl/pfx_prefetch.sv \
  rtl/pfx_heap.sv rtl/pfx_window.sv rtl/pfx_features.sv
SDC_FILE = constraints/pfx_lane.sdc
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
MACRO_LIBS = $(LIB_DIR)/fakeram_256x64.lib

# SYNTHESIS
# Every flop must be DFFHQNx1, which has the scan twin SDFHx1, and the only
# clock gate is the instantiated ICGx1. The RVT XOR and XNOR gates are barred
# because their FF view lacks the A to Y arcs.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* \
  DFFASRHQN* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* XOR2x*_ASAP7_75t_R XNOR2x*_ASAP7_75t_R

# FLOORPLAN
# Cells with scan flops and taps plus both SRAMs fill 53% of the core. The
# height keeps 24 um of rows above the 42 um SRAMs after revision B takes
# 3.4 um off the north edge.
CORE_UTILIZATION = 53
CORE_ASPECT = 1.818
CORE_MIN_HEIGHT = 69.4
CORE_MARGIN = 0.54
PLACE_SITE = asap7sc7p5t
TAP_DISTANCE = 20
MACRO_HALO_X = 1.08
MACRO_HALO_Y = 0.54
MACRO_PLACE_TCL = $(FLOW_DIR)/pfx_lane/macros.tcl
# No M5 strap may come within this of an SRAM's pin edge on the SRAM's side:
# the pin's depth (0.024), M4's horizontal spacing (0.040) and the overhang of
# a via landing past its strap (0.011). Out of the SRAM the zone is the halo.
SRAM_PIN_ZONE = 0.075
LEVEL_SETTINGS = SRAM_PIN_ZONE
MACRO_ORIENTATIONS = MY R0
PDN_TCL = $(FLOW_DIR)/pfx_lane/pdn.tcl
PIN_PLACE_TCL = $(FLOW_DIR)/pfx_lane/pins.tcl
PIN_LAYER = M5
PIN_EDGE = north
PIN_CORNER_KEEPOUT = 1.0

# LAYERS
SIGNAL_LAYERS = M2-M5
CLOCK_LAYERS = M4-M5
TOP_LAYER = M5

# SCAN
SCAN_CHAINS = 4
SCAN_ENABLE = scan_en
SCAN_IN = scan_in
SCAN_OUT = scan_out
SCAN_NO_END =
SCAN_BAND = 2.16
SCAN_FANOUT = 24

# PLACEMENT
PLACE_DENSITY = 0.62
HOLD_MARGIN = 10
SETUP_MARGIN = 0

# CLOCK TREE
CTS_BUFFER = BUFx12_ASAP7_75t_R
CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_R
CTS_WIRE_LAYER = M5
CTS_MAX_SKEW = 30

# ROUTING
ROUTE_ADJUSTMENT = 0.25

# FILL, GDS AND DROP
# The platform ships no layout of the SRAM, so the GDS keeps its cell empty.
MACRO_GDS =
GDS_ALLOW_EMPTY = fakeram_256x64
MACRO_POWER = 0.003

