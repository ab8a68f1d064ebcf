{
  "top": "pfx_lane",
  "files": ["rtl/pfx_pkg.sv", "rtl/pfx_clock_gate.sv", "rtl/pfx_sram_256x64.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "pfx_tb",
    "files": ["tb/models/fakeram_256x64.sv", "tb/models/ICGx1_ASAP7_75t_R.sv", "tb/pfx_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/pfx_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/pfx_lane.mk", "sdc": ["constraints/pfx_lane.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
