{
  "top": "gb_tile",
  "files": [
    "rtl/gb_pkg.sv",
    "rtl/lib/gb_clock_gate.sv",
    "rtl/lib/gb_sram_256x128.sv",
    "rtl/lib/gb_sram_256x64.sv",
    "rtl/tile/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gb_cluster_tb",
    "files": [
      "rtl/lib/gb_sync.sv",
      "rtl/lib/gb_reset_sync.sv",
      "rtl/lib/gb_sram_256x34.sv",
      "rtl/lib/gb_regfile_128x64.sv",
      "rtl/top/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile0",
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
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gb_tile/config.mk",
    "sdc": [
      "constraints/gb_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
