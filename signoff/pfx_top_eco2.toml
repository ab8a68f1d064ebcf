include = ["signoff/pfx_top.limits.toml", "signoff/pfx_top_eco2.power.toml"]
design = "designs/pfx_top_eco2.json"
patience = 3

[files]
synth = "build/pfx_top_eco2/synth.v"
def = "build/pfx_top_eco2/final.def"
gds = "build/pfx_top_eco2/final.gds"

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

# ECO2
# A metal-only change on the routed ECO1 top of revision A: every cell, fill
# included, keeps its master and place, and the M8 and M9 grid with its vias
# stays as it is. M1 keeps its wires but gains the V1 cuts that land the new
# connections on the cells' M1 pins, which the check counts as M1 changes.
[frozen]
start = "build/pfx_top_eco1/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "ECO2 rewires spare and existing cells of the ECO1 top on the routing layers M2 to M7 and their vias down to the M1 pins, so the cells, the fill, the pins, their order, the outline and the M8 and M9 grid are the ECO1 top's"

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
