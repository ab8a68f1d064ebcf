include = ["signoff/pfx_top.limits.toml", "signoff/pfx_top_revb.power.toml"]
design = "designs/pfx_top.json"
patience = 3

[files]
synth = "build/pfx_top/synth.v"
def = "build/pfx_top_revb/final.def"
gds = "build/pfx_top_revb/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pfx_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfx_top.sdc"]

# HARDENED LANE AND SRAM
[[macro]]
name = "pfx_lane"
lef = "build/pfx_lane_revb/pfx_lane.lef"
gds = "build/pfx_lane_revb/final.gds"
report = "build/signoff/pfx_lane_revb/report.json"
lib = { slow = "build/pfx_lane_revb/pfx_lane_slow.lib", typical = "build/pfx_lane_revb/pfx_lane_typical.lib", fast = "build/pfx_lane_revb/pfx_lane_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words at byte addresses, so the two low address bits are ignored"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each raw reset enters a two-stage synchronizer in its own clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request", "u_reg_bridge.acknowledge"]
reason = "the register bridge's four-phase request and acknowledge levels"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.command_*", "u_reg_bridge.held_data*"]
reason = "command held while the request is up, read data held while the acknowledge is up; each is taken after the synchronized level"

# REVISION B
# An ECO on revision A's layout: the netlist, the pins and their order are
# frozen, so that the chip keeps revision A's connections on the west, east
# and south edges.
[frozen]
start = "build/pfx_top/final.def"
keep = ["logic", "pins", "pin_order"]
reason = "revision B changes only the outline; the logic keeps revision A's netlist up to buffering, sizing and hold cells, and every signal pin keeps its shape and place"

[[goal]]
figure = "die_area_um2"
max = 94310

# TOP REPAIR GOALS
# Release 1.3's targets for the top's clock and repairs, against release
# 1.2's figures.
[[goal]]
figure = "setup_slack_ns"
min = 0.025

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "placed_cells"
max = 33000

[[goal]]
figure = "power_mw"
max = 125.88

[[goal]]
figure = "clock_skew_ns"
max = 0.050
