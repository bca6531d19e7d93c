{
  "top": "urc_part",
  "files": ["rtl/urc_pkg.sv", "rtl/urc_part.sv"],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 0.941, "target_ns": 0.941}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "bench": null,
  "spec": "doc/spec.rst",
  "model": "model/urc_model/partition.py",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/urc_part_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
