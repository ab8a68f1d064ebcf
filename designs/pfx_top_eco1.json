{
  "top": "pfx_top",
  "files": [
    "build/eco1/rtl/pfx_pkg.sv",
    "build/eco1/rtl/pfx_clock_gate.sv",
    "build/eco1/rtl/pfx_sync.sv",
    "build/eco1/rtl/pfx_sram_256x64.sv",
    "build/eco1/rtl/pfx_lane.sv",
    "build/eco1/rtl/pfx_lane_inbuf.sv",
    "build/eco1/rtl/pfx_decoder.sv",
    "build/eco1/rtl/pfx_posbuf.sv",
    "build/eco1/rtl/pfx_prefetch.sv",
    "build/eco1/rtl/pfx_heap.sv",
    "build/eco1/rtl/pfx_window.sv",
    "build/eco1/rtl/pfx_features.sv",
    "build/eco1/rtl/pfx_reset.sv",
    "build/eco1/rtl/pfx_reg_bridge.sv",
    "build/eco1/rtl/pfx_config.sv",
    "build/eco1/rtl/pfx_dispatch.sv",
    "build/eco1/rtl/pfx_dispatch_column.sv",
    "build/eco1/rtl/pfx_collector.sv",
    "build/eco1/rtl/pfx_score.sv",
    "build/eco1/rtl/pfx_out_stage.sv",
    "build/eco1/rtl/pfx_status.sv",
    "build/eco1/rtl/pfx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
      "build/eco1/tb/models/fakeram_256x64.sv",
      "build/eco1/tb/models/ICGx1_ASAP7_75t_R.sv",
      "build/eco1/tb/pfx_tb_pkg.sv",
      "build/eco1/tb/pfx_tb.sv"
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
      "+test=registers +seed=8 +then=table_write +then_seed=11",
      "+test=merge +seed=21",
      "+test=status +seed=9 +verilator+rand+reset+2 +verilator+seed+9"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco1/model/pfx_model.py",
  "macros": [
    "fakeram_256x64",
    "pfx_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/eco1/eco1.mk",
    "sdc": [
      "constraints/pfx_top.sdc"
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
