{
  "top": "tce_tile",
  "files": [
    "build/lanes2_lp/src/rtl/tce_tile.v",
    "build/lanes2_lp/src/rtl/tce_tile_link.v",
    "build/lanes2_lp/src/rtl/tce_block_buffer.v",
    "build/lanes2_lp/src/rtl/tce_stats.v",
    "build/lanes2_lp/src/rtl/tce_axis.v",
    "build/lanes2_lp/src/rtl/tce_partition_score.v",
    "build/lanes2_lp/src/rtl/tce_sequencer.v",
    "build/lanes2_lp/src/rtl/tce_clock_gate.v",
    "build/lanes2_lp/src/rtl/tce_endpoint_fit.v",
    "build/lanes2_lp/src/rtl/tce_projection_lane.v",
    "build/lanes2_lp/src/rtl/tce_fit_setup.v",
    "build/lanes2_lp/src/rtl/tce_refit_solver.v",
    "build/lanes2_lp/src/rtl/tce_refit_divider.v",
    "build/lanes2_lp/src/rtl/tce_quantize_bc1.v",
    "build/lanes2_lp/src/rtl/tce_quantize_mode6.v",
    "build/lanes2_lp/src/rtl/tce_quantize_mode1.v",
    "build/lanes2_lp/src/rtl/tce_mode_select.v",
    "build/lanes2_lp/src/rtl/tce_pack.v"
  ],
  "inc": [
    "build/lanes2_lp/src/rtl"
  ],
  "defines": [
    "TCE_LANES=2"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tce_tile_tb",
    "files": [
      "build/lanes2_lp/src/tb/tce_tile_tb.sv"
    ],
    "inc": [],
    "defines": [
      "TCE_LANES=2"
    ],
    "data": [
      "tests/cases/tile"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=spaced +seed=1",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=reset +seed=1",
      "+test=reset +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tce_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tce_tile.tcl",
    "sdc": [
      "constraints/tce_tile.sdc"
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
