{
  "top": "urc_top",
  "files": [
    "build/eco_a/source/rtl/urc_pkg.sv",
    "build/eco_a/source/rtl/urc_apply_level.sv",
    "build/eco_a/source/rtl/urc_clock_gate.sv",
    "build/eco_a/source/rtl/urc_complex_multiplier.sv",
    "build/eco_a/source/rtl/urc_decompress.sv",
    "build/eco_a/source/rtl/urc_dmrs_gen.sv",
    "build/eco_a/source/rtl/urc_engine_leading_zeros.sv",
    "build/eco_a/source/rtl/urc_engine_multiplier.sv",
    "build/eco_a/source/rtl/urc_factor_store.sv",
    "build/eco_a/source/rtl/urc_ingest_fifo.sv",
    "build/eco_a/source/rtl/urc_part.sv",
    "build/eco_a/source/rtl/urc_part_regs.sv",
    "build/eco_a/source/rtl/urc_reciprocal.sv",
    "build/eco_a/source/rtl/urc_reset_sync.sv",
    "build/eco_a/source/rtl/urc_rotation_engine.sv",
    "build/eco_a/source/rtl/urc_sample_buffer.sv",
    "build/eco_a/source/rtl/urc_sequencer.sv",
    "build/eco_a/source/rtl/urc_slicer.sv",
    "build/eco_a/source/rtl/urc_sram_256x128.sv",
    "build/eco_a/source/rtl/urc_sram_256x64.sv",
    "build/eco_a/source/rtl/urc_sync.sv",
    "build/eco_a/source/rtl/urc_weight_apply.sv",
    "build/eco_a/source/rtl/urc_top.sv",
    "build/eco_a/source/rtl/urc_uplane_parser.sv",
    "build/eco_a/source/rtl/urc_feed_link.sv",
    "build/eco_a/source/rtl/urc_output_merge.sv",
    "build/eco_a/source/rtl/urc_ahb_bridge.sv",
    "build/eco_a/source/rtl/urc_top_beat_queue.sv",
    "build/eco_a/source/rtl/urc_top_bridge_core.sv",
    "build/eco_a/source/rtl/urc_top_counter.sv",
    "build/eco_a/source/rtl/urc_top_regs.sv",
    "build/eco_a/source/rtl/urc_top_skid.sv"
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
      "build/eco_a/source/tb/urc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top_eco_a"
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
    "config": "eco/top.mk",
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
