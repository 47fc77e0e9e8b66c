{
  "top": "csu_tile",
  "files": [
    "rtl/csu_pkg.sv",
    "rtl/csu_clock_gate.sv",
    "rtl/csu_tile_gain.sv",
    "rtl/csu_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "csu_tile_tb",
    "files": [
      "tb/csu_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=random",
      "+test=saturate",
      "+test=round",
      "+test=round_large",
      "+test=shifts",
      "+test=gaps",
      "+test=reset",
      "+test=window"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/csu_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/csu_tile_func.sdc"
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
