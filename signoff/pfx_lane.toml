include = "signoff/pfx_lane.limits.toml"
design = "designs/pfx_lane.json"

[files]
synth = "build/pfx_lane/synth.v"
def = "build/pfx_lane/final.def"
gds = "build/pfx_lane/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
