include = ["signoff/pfx_top.limits.toml", "signoff/pfx_top_eco1.power.toml"]
design = "designs/pfx_top_eco1.json"
patience = 3

[files]
synth = "build/pfx_top_eco1/synth.v"
def = "build/pfx_top_eco1/final.def"
gds = "build/pfx_top_eco1/final.gds"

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
lef = "build/pfx_lane/pfx_lane.lef"
gds = "build/pfx_lane/final.gds"
lib = { slow = "build/pfx_lane/pfx_lane_slow.lib", typical = "build/pfx_lane/pfx_lane_typical.lib", fast = "build/pfx_lane/pfx_lane_fast.lib" }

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

# ECO1
# A functional ECO on the released routed top of revision A: every released
# cell keeps its place, and the pins, their order and the outline stay.
[frozen]
start = "build/pfx_top/final.def"
keep = ["placement", "pins", "pin_order", "outline"]
reason = "ECO1 adds cells in the room of fill cells and moves, removes and resizes no released cell, so the placement, the pins, their order and the outline are the released top's"

# The change's own targets.
[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "clock_skew_ns"
max = 0.050
