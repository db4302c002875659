{
  "top": "gb_tile",
  "files": [
    "build/revd/src/rtl/gb_pkg.sv",
    "build/revd/src/rtl/lib/gb_clock_gate.sv",
    "build/revd/src/rtl/lib/gb_sram_256x128.sv",
    "build/revd/src/rtl/lib/gb_sram_256x64.sv",
    "build/revd/src/rtl/tile/*.sv"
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
      "build/revd/src/rtl/lib/gb_sync.sv",
      "build/revd/src/rtl/lib/gb_reset_sync.sv",
      "build/revd/src/rtl/lib/gb_sram_256x34.sv",
      "build/revd/src/rtl/lib/gb_regfile_128x64.sv",
      "build/revd/src/rtl/top/*.sv",
      "build/revd/src/tb/*.sv"
    ],
    "inc": [],
    "data": [
      "build/revd/src/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload +cases=build/revd/src/tests/cases",
      "+test=workload +builder=1 +cases=build/revd/src/tests/cases",
      "+test=stall +cases=build/revd/src/tests/cases",
      "+test=barrier +cases=build/revd/src/tests/cases",
      "+test=cases +cases=build/revd/src/tests/cases",
      "+test=ring +cases=build/revd/src/tests/cases",
      "+test=loader +cases=build/revd/src/tests/cases",
      "+test=reset +cases=build/revd/src/tests/cases",
      "+test=sweep +reset=core +cases=build/revd/src/tests/cases",
      "+test=sweep +reset=ring +cases=build/revd/src/tests/cases",
      "+test=sweep +reset=both +cases=build/revd/src/tests/cases",
      "+test=revb +cases=build/revd/src/tests/cases"
    ],
    "defines": [
      "GB_REVB"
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
