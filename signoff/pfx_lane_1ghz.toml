include = "signoff/pfx_lane_1ghz.limits.toml"
design = "designs/pfx_lane_1ghz.json"

[files]
synth = "build/pfx_lane_1ghz/synth.v"
def = "build/pfx_lane_1ghz/final.def"
gds = "build/pfx_lane_1ghz/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pfx_lane_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfx_lane_1ghz.sdc"]

# PORT BUDGETS
# The lane's share of each register-to-register path through the top's
# spine: 595 ps for the spine, the lane's 405 ps of the period being its own,
# each side's share of the 850 MHz budget.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.595]
output_ns = [0.0, 0.595]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# GRADE GOALS
# Release 1.3's lane power of 14.42 mW scaled to 1 GHz, plus 10%.
[[goal]]
figure = "power_mw"
max = 18.7

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0
