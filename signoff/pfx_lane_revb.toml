include = "signoff/pfx_lane.limits.toml"
design = "designs/pfx_lane.json"

[files]
synth = "build/pfx_lane/synth.v"
def = "build/pfx_lane_revb/final.def"
gds = "build/pfx_lane_revb/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pfx_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfx_lane.sdc"]

# PORT BUDGETS
# The lane's share of each register-to-register path through the top's
# spine, derived in the specification's timing budget.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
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

# REVISION B
# An ECO on revision A's layout: the netlist and the pin order are frozen, so
# that the top's spine and the lanes' neighbours keep their connections.
[frozen]
start = "build/pfx_lane/final.def"
keep = ["logic", "pin_order"]
reason = "revision B changes only the outline; the logic keeps revision A's netlist up to buffering, sizing and hold cells, and the pins keep their edge and order while the edge moves"

[[goal]]
figure = "die_area_um2"
max = 9102
