{
  "top": "tce_tile",
  "files": [
    "rtl/tce_tile.v",
    "rtl/tce_tile_link.v",
    "rtl/tce_block_buffer.v",
    "rtl/tce_stats.v",
    "rtl/tce_axis.v",
    "rtl/tce_partition_score.v",
    "rtl/tce_sequencer.v",
    "rtl/tce_clock_gate.v",
    "rtl/tce_endpoint_fit.v",
    "rtl/tce_projection_lane.v",
    "rtl/tce_fit_setup.v",
    "rtl/tce_refit_solver.v",
    "rtl/tce_refit_divider.v",
    "rtl/tce_quantize_bc1.v",
    "rtl/tce_quantize_mode6.v",
    "rtl/tce_quantize_mode1.v",
    "rtl/tce_mode_select.v",
    "rtl/tce_pack.v"
  ],
  "inc": [
    "rtl"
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
      "tb/tce_tile_tb.sv"
    ],
    "inc": [],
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
