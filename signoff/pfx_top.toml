include = "signoff/pfx_top.limits.toml"
design = "designs/pfx_top.json"

[files]
synth = "build/pfx_top/synth.v"
def = "build/pfx_top/final.def"
gds = "build/pfx_top/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
