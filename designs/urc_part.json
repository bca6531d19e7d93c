{
  "top": "urc_part",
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
    "rtl/urc_weight_apply.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "urc_part_tb",
    "files": [
      "tb/urc_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/part"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset +seed=2",
      "+test=traffic +seed=3",
      "+test=window +seed=4",
      "+test=range +seed=5",
      "+test=boost +seed=6",
      "+test=modulation +seed=7",
      "+test=slots +seed=8",
      "+test=reset +seed=9 +test_mode"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/urc_model/partition.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/urc_part_func.sdc"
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