{
  "top": "urc_top",
  "files": [
    "rtl/urc_pkg.sv",
    "rtl/urc_apply_level.sv",
    "rtl/urc_clock_gate.sv",
    "rtl/urc_complex_multiplier.sv",
    "rtl/urc_decompress.sv",
    "rtl/urc_dmrs_gen.sv",
    "rtl/urc_engine_leading_zeros.sv",
    "rtl/urc_engine_multiplier.sv",
    "rtl/urc_factor_store.sv",
    "rtl/urc_ingest_fifo.sv",
    "rtl/urc_part.sv",
    "rtl/urc_part_regs.sv",
    "rtl/urc_reciprocal.sv",
    "rtl/urc_reset_sync.sv",
    "rtl/urc_rotation_engine.sv",
    "rtl/urc_sample_buffer.sv",
    "rtl/urc_sequencer.sv",
    "rtl/urc_slicer.sv",
    "rtl/urc_sram_256x128.sv",
    "rtl/urc_sram_256x64.sv",
    "rtl/urc_sync.sv",
    "rtl/urc_weight_apply.sv",
    "rtl/urc_top.sv",
    "rtl/urc_uplane_parser.sv",
    "rtl/urc_feed_link.sv",
    "rtl/urc_output_merge.sv",
    "rtl/urc_ahb_bridge.sv",
    "rtl/urc_top_beat_queue.sv",
    "rtl/urc_top_bridge_core.sv",
    "rtl/urc_top_counter.sv",
    "rtl/urc_top_regs.sv",
    "rtl/urc_top_skid.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_fab",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "urc_top_tb",
    "files": [
      "tb/urc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=serial",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=registers",
      "+test=malformed",
      "+test=subframes",
      "+test=registers +test_mode"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/urc_model/top.py",
  "macros": [
    "urc_part",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/top.mk",
    "sdc": [
      "constraints/urc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}