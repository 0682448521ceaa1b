{
  "top": "segment_fitter",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/booth_recoder.sv",
    "rtl/compressor_tree.sv",
    "rtl/digit_product_sum.sv",
    "rtl/fit_coefficient_table.sv",
    "rtl/fit_control.sv",
    "rtl/fit_unit.sv",
    "rtl/hit_register_file.sv",
    "rtl/candidate_generator.sv",
    "rtl/segment_ranker.sv",
    "rtl/fitter_tile.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/link_receiver.sv",
    "rtl/ring_group.sv",
    "rtl/hit_feeder.sv",
    "rtl/hit_memory.sv",
    "rtl/window_dispatcher.sv",
    "rtl/drift_time_divider.sv",
    "rtl/config_ring.sv",
    "rtl/config_sync.sv",
    "rtl/segment_merger.sv",
    "rtl/readout_pipe.sv",
    "rtl/segment_fitter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.27,
      "target_ns": 7.27
    },
    {
      "port": "ring_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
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
    "top": "segment_fitter_tb",
    "files": [
      "tb/readout_checker.sv",
      "tb/ring_checker.sv",
      "tb/segment_fitter_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency +then=maps,noise,behind,boundary",
      "+test=busy +then=noisy",
      "+test=sparse +then=corners",
      "+test=edges +then=retention",
      "+test=silent",
      "+test=update",
      "+test=readout +then=snapshot",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=reset_transfer"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/segment_fitter_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "fitter_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/segment_fitter/block.mk",
    "sdc": [
      "constraints/segment_fitter.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fits_per_tile_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
