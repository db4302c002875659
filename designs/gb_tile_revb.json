{
  "top": "gb_tile",
  "files": [
    "build/revb/src/rtl/gb_pkg.sv",
    "build/revb/src/rtl/lib/gb_clock_gate.sv",
    "build/revb/src/rtl/lib/gb_sram_256x128.sv",
    "build/revb/src/rtl/lib/gb_sram_256x64.sv",
    "build/revb/src/rtl/tile/*.sv"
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
      "build/revb/src/rtl/lib/gb_sync.sv",
      "build/revb/src/rtl/lib/gb_reset_sync.sv",
      "build/revb/src/rtl/lib/gb_sram_256x34.sv",
      "build/revb/src/rtl/lib/gb_regfile_128x64.sv",
      "build/revb/src/rtl/top/*.sv",
      "build/revb/src/tb/*.sv"
    ],
    "inc": [],
    "data": [
      "build/revb/src/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload +cases=build/revb/src/tests/cases",
      "+test=workload +builder=1 +cases=build/revb/src/tests/cases",
      "+test=stall +cases=build/revb/src/tests/cases",
      "+test=barrier +cases=build/revb/src/tests/cases",
      "+test=cases +cases=build/revb/src/tests/cases",
      "+test=ring +cases=build/revb/src/tests/cases",
      "+test=loader +cases=build/revb/src/tests/cases",
      "+test=reset +cases=build/revb/src/tests/cases",
      "+test=sweep +reset=core +cases=build/revb/src/tests/cases",
      "+test=sweep +reset=ring +cases=build/revb/src/tests/cases",
      "+test=sweep +reset=both +cases=build/revb/src/tests/cases",
      "+test=revb +cases=build/revb/src/tests/cases"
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
