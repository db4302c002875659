{
  "top": "gb_cluster",
  "files": [
    "rtl/gb_pkg.sv",
    "rtl/lib/gb_clock_gate.sv",
    "rtl/lib/gb_sync.sv",
    "rtl/lib/gb_reset_sync.sv",
    "rtl/lib/gb_sram_256x128.sv",
    "rtl/lib/gb_sram_256x64.sv",
    "rtl/lib/gb_sram_256x34.sv",
    "rtl/lib/gb_regfile_128x64.sv",
    "rtl/tile/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gb_cluster_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload +builder=1",
      "+test=stall",
      "+test=barrier",
      "+test=cases",
      "+test=ring",
      "+test=loader",
      "+test=reset",
      "+test=sweep +reset=core",
      "+test=sweep +reset=ring",
      "+test=sweep +reset=both"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gb_model.py",
  "macros": [
    "gb_tile",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gb_cluster/config.mk",
    "sdc": [
      "constraints/gb_cluster.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_evaluation_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
