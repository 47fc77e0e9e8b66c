{
  "top": "csu_top",
  "files": [
    "rtl/csu_pkg.sv",
    "rtl/csu_clock_gate.sv",
    "rtl/csu_reset_sync.sv",
    "rtl/csu_reset_sync_async.sv",
    "rtl/csu_sync_bits.sv",
    "rtl/csu_cmd_fifo.sv",
    "rtl/csu_cmd_parse.sv",
    "rtl/csu_seq.sv",
    "rtl/csu_pole_table.sv",
    "rtl/csu_sram_state.sv",
    "rtl/csu_sram_steer.sv",
    "rtl/csu_lane.sv",
    "rtl/csu_steer.sv",
    "rtl/csu_tile_gain.sv",
    "rtl/csu_tile.sv",
    "rtl/csu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "fclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "csu_top_tb",
    "files": [
      "tb/csu_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=dr1",
      "+test=dr2",
      "+test=dr3 +seed=3",
      "+test=dr10",
      "+test=saturation",
      "+test=backpressure +seed=7",
      "+test=triggers",
      "+test=framing +seed=5",
      "+test=resets +seed=2",
      "+test=reset_phases",
      "+test=stream +seed=4"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/csu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "csu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/csu_top_func.sdc"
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
