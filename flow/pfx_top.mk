# Settings of the top level, by stage. Lengths in um.

# SOURCES
# The lanes are hardened: synthesis and layout see only their views.
RTL_FILES = rtl/pfx_pkg.sv rtl/pfx_clock_gate.sv rtl/pfx_sync.sv \
  rtl/pfx_reset.sv rtl/pfx_reg_bridge.sv rtl/pfx_config.sv rtl/pfx_dispatch.sv rtl/pfx_dispatch_column.sv \
  rtl/pfx_collector.sv rtl/pfx_score.sv rtl/pfx_out_stage.sv rtl/pfx_top.sv
SDC_FILE = constraints/pfx_top.sdc
LANE_VIEWS ?= build/pfx_lane
MACRO_LEFS = $(LANE_VIEWS)/pfx_lane.lef
MACRO_LIBS = $(LANE_VIEWS)/pfx_lane_slow.lib
MACRO_LIBS_SLOW = $(LANE_VIEWS)/pfx_lane_slow.lib
MACRO_LIBS_TYPICAL = $(LANE_VIEWS)/pfx_lane_typical.lib
MACRO_LIBS_FAST = $(LANE_VIEWS)/pfx_lane_fast.lib
MACRO_GDS = $(LANE_VIEWS)/final.gds

# SYNTHESIS
# As in the lane: DFFHQNx1 is the only flop, since it has the scan twin SDFHx1.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* \
  DFFASRHQN* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# The chip reads the top's views, as the top reads the lane's.
LEVEL_PARTS = final views equivalence utilization

# Both clocks go to the equivalence check.
EQUIV_CLOCKS = clk reg_clk

# STAGE SCRIPTS
FLOORPLAN_TCL = top/floorplan.tcl
PLACE_TCL = top/place.tcl
CTS_TCL = top/cts.tcl
FINAL_TCL = top/final.tcl
# Loads over the slew limit after the routed repair get a buffer of their own.
FINAL_TCL_FILES = top/slew_buffers.tcl
SLEW_BUFFER = BUFx6f_ASAP7_75t_R
FINAL_LEVEL_SETTINGS = SETUP_MARGIN HOLD_MARGIN TOP_LAYER SLEW_BUFFER
export SLEW_BUFFER
# Helpers that the stages source; reports and pictures leave the stages be.
LEVEL_TCL_FILES = $(addprefix $(FLOW_DIR)/top/,views.tcl clock_taps.tcl tap_balance.tcl geometry.tcl scan.tcl spine.tcl spine_groups.tcl pdn.tcl pins.tcl)

# FLOORPLAN
# Two rows of four lanes around the spine, the north row mirrored (MX) so
# that every pin edge faces it. The outline follows from the lane's LEF.
PLACE_SITE = asap7sc7p5t
TAP_DISTANCE = 25
MACRO_HALO_X = 1.08
MACRO_HALO_Y = 1.08
CORE_MARGIN = 0.54
TOP_LANES = u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7
TOP_SPINE_HEIGHT = 24.3
TOP_CHANNEL = 8.1
TOP_EDGE_X = 5.4
TOP_EDGE_Y = 2.7

# Revision B takes this much from the top of each lane, so the spine moves
# down by it and the die by twice it.
TOP_REVB_LANE_CUT = 3.51

# PINS
PIN_HOR_LAYERS = M4 M6
PIN_VER_LAYERS = M5 M7

# The platform's M6 tracks (offset and pitch), and how far inside a lane's
# pin edge one of them must run.
TOP_PIN_TRACK_OFFSET = 0.016
TOP_PIN_TRACK_PITCH = 0.064
TOP_PIN_TRACK_INSET = 0.036

# POWER GRID
# Rows as in the lane (M1 and M2 rails, M5 straps), then the M8 and M9 mesh,
# which also reaches down to the lanes' M5 pins.
PDN_TCL = $(FLOW_DIR)/top/pdn.tcl
TOP_M5_STRAP_PITCH = 2.16
TOP_MESH_WIDTH = 1.6
# Straps of 1.6 um on M8 must stand 1.0 um apart, so the pitch is 5.4 um.
TOP_M8_PITCH = 5.4
TOP_M8_OFFSET = 1.35
TOP_M9_PITCH = 8.0
TOP_STACK_CUT_PITCH = 0.078
TOP_STACK_ROWS = 3
TOP_M8_M9_CUT_PITCH = 0.114

# Micro-bumps of the chip over the block, for the drop at sign-off
# With 16 points across a 25 um pad the points stand 1.56 um apart, within
# the strap width, so each strap is fed along its whole chord under the pad.
TOP_BUMP_PITCH = 45
TOP_BUMP_SIZE = 25
TOP_BUMP_POINTS = 16

# LAYERS
SIGNAL_LAYERS = M2-M7
CLOCK_LAYERS = M4-M7
TOP_LAYER = M7

# SCAN
# The top's clk flops continue the 32 lane chains and fill chains 32 and 33,
# chain 34 takes the reg_clk flops, so no chain changes clock and none needs
# a lockup latch. They are stitched behind the clock tree.
SCAN_ENABLE = scan_en
SCAN_IN = scan_in
SCAN_OUT = scan_out
SCAN_NO_END = *_sync.stage?0?*
TOP_CLK_CHAINS = 32 33
TOP_REG_CLK_CHAINS = 34
# Each lane chain continues at the top; the lane's own chains hold 1,204
# flops each, as the lane's scan check counts them.
TOP_LANE_SCAN_PINS = 4
TOP_LANE_CHAIN_FLOPS = 1204

# PLACEMENT
PLACE_DENSITY = 0.55
# The top's hold cells are mostly on input ports, which count from the
# mean arrival and lose about 30 ps at FF to derating on the clock paths
# that the port's reference register and the capturing register do not
# share. The platform's four-stage delay buffer (HB4xp67) gives about 35 ps
# at FF where BUFx2 gives 13 ps, so it stays usable here while every other
# fractional-drive cell stays out.
PNR_FRACTIONAL_DONT_USE = *x1p*_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp25_ASAP7* *xp2_ASAP7* *xp75_ASAP7* \
  AOI31xp67_ASAP7* OAI31xp67_ASAP7* INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* HB1xp67_ASAP7* HB2xp67_ASAP7* \
  HB3xp67_ASAP7*

# Hold is repaired after detailed routing alone, where the trees' delays are
# known (doc/plan.rst, Repair margins).
HOLD_MARGIN = 10
HOLD_BEFORE_ROUTE = 0

# On the same paths sign-off read setup as little as 0.3 ps above the flow,
# and the flat check no better than the flow, so the routed repair keeps
# all of the 25 ps that sign-off is asked for (doc/plan.rst, Repair
# margins). Ahead of routing the estimates read setup below the routed
# wires, and 20 ps there left the routed top over 25 ps without repair.
SETUP_MARGIN = 25
PLACED_SETUP_MARGIN = 20
TOP_SPINE_GROUPS = $(FLOW_DIR)/top/spine_groups.tcl

# CLOCK TREE
CTS_BUFFER = BUFx12_ASAP7_75t_R
CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_R
CTS_WIRE_LAYER = M5
CTS_MAX_SKEW = 30
TOP_TRUNK_ROOT_BUFFER = BUFx24_ASAP7_75t_R
TOP_TRUNK_BUFFER = BUFx16f_ASAP7_75t_R
TOP_TRUNK_LAYERS = M6-M7
# Delay buffers ahead of the early taps are counted on the detailed routes
# at the step that one buffer added in this release's trials (29 to 31 ps
# at SS), then the last of each tap and the tap's own buffer are sized from
# these cells (doc/plan.rst, Clock tree).
TOP_TAP_DELAY_STEP = 30
TOP_TAP_DELAY_CELLS = BUFx12_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R
TOP_TAP_CELLS = BUFx24_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx8_ASAP7_75t_R

# ROUTING
ROUTE_ADJUSTMENT = 0.25
ROUTED_CLOCK_TCL = top/tap_balance.tcl
ROUTED_DESIGN_REPAIR = 0

# FILL AND GDS
# The lanes' GDS holds an empty SRAM cell: the platform ships no layout of it.
GDS_ALLOW_EMPTY = fakeram_256x64

# The top's own settings go to its scripts and into every stage's hash.
LEVEL_SETTINGS = TOP_LANES TOP_SPINE_HEIGHT TOP_CHANNEL TOP_EDGE_X TOP_EDGE_Y TOP_REVB_LANE_CUT \
  PIN_HOR_LAYERS PIN_VER_LAYERS TOP_M5_STRAP_PITCH TOP_MESH_WIDTH TOP_M8_PITCH TOP_M8_OFFSET TOP_M9_PITCH \
  TOP_STACK_CUT_PITCH TOP_STACK_ROWS TOP_M8_M9_CUT_PITCH TOP_BUMP_PITCH TOP_BUMP_SIZE TOP_BUMP_POINTS \
  TOP_CLK_CHAINS TOP_REG_CLK_CHAINS TOP_LANE_SCAN_PINS TOP_LANE_CHAIN_FLOPS TOP_SPINE_GROUPS TOP_TRUNK_ROOT_BUFFER TOP_TRUNK_BUFFER TOP_TRUNK_LAYERS TOP_TAP_DELAY_STEP TOP_TAP_DELAY_CELLS TOP_TAP_CELLS \
  TOP_PIN_TRACK_OFFSET TOP_PIN_TRACK_PITCH TOP_PIN_TRACK_INSET
