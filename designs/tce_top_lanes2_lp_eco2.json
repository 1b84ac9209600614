{
  "top": "tce_top",
  "files": [
    "build/tce_top_lanes2_lp_eco2/src/rtl/tce_top.v",
    "build/tce_top_lanes2_lp_eco2/src/rtl/tce_reset_sync.v",
    "build/tce_top_lanes2_lp_eco2/src/rtl/tce_reset_stage.v",
    "build/tce_top_lanes2_lp_eco2/src/rtl/tce_row_hop.v",
    "build/tce_top_lanes2_lp_eco2/src/rtl/tce_stream_writer.v",
    "build/tce_top_lanes2_lp_eco2/src/rtl/tce_feeder.v",
    "build/tce_top_lanes2_lp_eco2/src/rtl/tce_collector.v",
    "build/tce_top_lanes2_lp_eco2/src/rtl/tce_stream_reader.v",
    "build/tce_top_lanes2_lp_eco2/src/rtl/tce_fifo.v",
    "build/tce_top_lanes2_lp_eco2/src/rtl/tce_sram_256x128.v",
    "build/tce_top_lanes2_lp_eco2/src/rtl/tce_tile.v",
    "build/tce_top_lanes2_lp_eco2/src/rtl/tce_tile_link.v",
    "build/tce_top_lanes2_lp_eco2/src/rtl/tce_block_buffer.v",
    "build/tce_top_lanes2_lp_eco2/src/rtl/tce_stats.v",
    "build/tce_top_lanes2_lp_eco2/src/rtl/tce_axis.v",
    "build/tce_top_lanes2_lp_eco2/src/rtl/tce_partition_score.v",
    "build/tce_top_lanes2_lp_eco2/src/rtl/tce_sequencer.v",
    "build/tce_top_lanes2_lp_eco2/src/rtl/tce_clock_gate.v",
    "build/tce_top_lanes2_lp_eco2/src/rtl/tce_endpoint_fit.v",
    "build/tce_top_lanes2_lp_eco2/src/rtl/tce_projection_lane.v",
    "build/tce_top_lanes2_lp_eco2/src/rtl/tce_fit_setup.v",
    "build/tce_top_lanes2_lp_eco2/src/rtl/tce_refit_solver.v",
    "build/tce_top_lanes2_lp_eco2/src/rtl/tce_refit_divider.v",
    "build/tce_top_lanes2_lp_eco2/src/rtl/tce_quantize_bc1.v",
    "build/tce_top_lanes2_lp_eco2/src/rtl/tce_quantize_mode6.v",
    "build/tce_top_lanes2_lp_eco2/src/rtl/tce_quantize_mode1.v",
    "build/tce_top_lanes2_lp_eco2/src/rtl/tce_mode_select.v",
    "build/tce_top_lanes2_lp_eco2/src/rtl/tce_pack.v"
  ],
  "inc": [
    "build/tce_top_lanes2_lp_eco2/src/rtl"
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
    "sync": false
  },
  "bench": {
    "top": "tce_top_tb",
    "files": [
      "build/tce_top_lanes2_lp_eco2/src/tb/tce_top_tb.sv"
    ],
    "inc": [],
    "defines": [
      "TCE_LANES=2"
    ],
    "data": [
      "tests/cases",
      "eco/eco2/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=config +seed=1",
      "+test=hold_valid +seed=1",
      "+test=narrow_stall +seed=1",
      "+test=alternate +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset_traffic +seed=1",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=patterns +seed=1",
      "+test=reset_timing +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tce_model.py",
  "macros": [
    "fakeram_256x128",
    "tce_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tce_top.tcl",
    "sdc": [
      "constraints/tce_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
