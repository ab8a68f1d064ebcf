include = ["signoff/pfx_top_1ghz.limits.toml", "signoff/pfx_top_1ghz.power.toml"]
design = "designs/pfx_top_1ghz.json"
patience = 3

[files]
synth = "build/pfx_top_1ghz/synth.v"
def = "build/pfx_top_1ghz/final.def"
gds = "build/pfx_top_1ghz/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pfx_top_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfx_top_1ghz.sdc"]

# HARDENED LANE AND SRAM
[[macro]]
name = "pfx_lane"
lef = "build/pfx_lane_1ghz/pfx_lane.lef"
gds = "build/pfx_lane_1ghz/final.gds"
report = "build/signoff/pfx_lane_1ghz/report.json"
lib = { slow = "build/pfx_lane_1ghz/pfx_lane_slow.lib", typical = "build/pfx_lane_1ghz/pfx_lane_typical.lib", fast = "build/pfx_lane_1ghz/pfx_lane_fast.lib" }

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

# GRADE GOALS
# Power: release 1.3's 125.46 mW scaled to 1 GHz, plus 10%. Skew as at
# 850 MHz.
[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "power_mw"
max = 162

[[goal]]
figure = "clock_skew_ns"
max = 0.050
