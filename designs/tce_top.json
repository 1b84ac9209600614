{
  "top": "tce_top",
  "files": [
    "rtl/tce_top.v",
    "rtl/tce_reset_sync.v",
    "rtl/tce_reset_stage.v",
    "rtl/tce_row_hop.v",
    "rtl/tce_stream_writer.v",
    "rtl/tce_feeder.v",
    "rtl/tce_collector.v",
    "rtl/tce_stream_reader.v",
    "rtl/tce_fifo.v",
    "rtl/tce_sram_256x128.v",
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
    "sync": false
  },
  "bench": {
    "top": "tce_top_tb",
    "files": [
      "tb/tce_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
