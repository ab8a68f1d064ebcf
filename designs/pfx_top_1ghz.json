{
  "top": "pfx_top",
  "files": [
    "rtl/pfx_pkg.sv",
    "rtl/pfx_clock_gate.sv",
    "rtl/pfx_sync.sv",
    "rtl/pfx_sram_256x64.sv",
    "rtl/pfx_lane.sv",
    "rtl/pfx_lane_inbuf.sv",
    "rtl/pfx_decoder.sv",
    "rtl/pfx_posbuf.sv",
    "rtl/pfx_prefetch.sv",
    "rtl/pfx_heap.sv",
    "rtl/pfx_window.sv",
    "rtl/pfx_features.sv",
    "rtl/pfx_reset.sv",
    "rtl/pfx_reg_bridge.sv",
    "rtl/pfx_config.sv",
    "rtl/pfx_dispatch.sv",
    "rtl/pfx_dispatch_column.sv",
    "rtl/pfx_collector.sv",
    "rtl/pfx_score.sv",
    "rtl/pfx_out_stage.sv",
    "rtl/pfx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pfx_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/pfx_tb_pkg.sv",
      "tb/pfx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=ignore_ready +seed=3",
      "+test=ignore_ready +seed=13",
      "+test=directed",
      "+test=backpressure +seed=5",
      "+test=backpressure +seed=15",
      "+test=resets +seed=6",
      "+test=random_start +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=registers +seed=8",
      "+test=merge +seed=21"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pfx_model.py",
  "macros": [
    "fakeram_256x64",
    "pfx_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/grade_1ghz.mk",
    "sdc": [
      "constraints/pfx_top_1ghz.sdc"
    ]
  },
  "goal": {
    "figure": "bench_merged_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
