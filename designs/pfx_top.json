{
  "top": "pfx_top",
  "files": ["rtl/pfx_pkg.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "pfx_tb",
    "files": ["tb/models/fakeram_256x64.sv", "tb/models/ICGx1_ASAP7_75t_R.sv", "tb/pfx_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/pfx_model.py",
  "macros": ["fakeram_256x64", "pfx_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/pfx_top.mk", "sdc": ["constraints/pfx_top.sdc"]},
  "goal": {"figure": "bench_merged_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
