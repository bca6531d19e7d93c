SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export FLOW_HOME ?= /opt/orfs/flow
include flow/common/platform.mk

STAMP := python3 flow/common/stamp.py
export PART_DIR := build/urc_part
export CLOCK_PERIOD := 941
export THREADS ?= 6
export PLACE_DENSITY ?= 0.60

# sizing runs override the package value here only
ROTATION_MULTIPLIERS ?=
export ROTATION_MULTIPLIERS

TOP_ONLY := rtl/urc_top.sv rtl/urc_uplane_parser.sv rtl/urc_feed_link.sv rtl/urc_output_merge.sv rtl/urc_ahb_bridge.sv $(wildcard rtl/urc_top_*.sv)
export PART_RTL := rtl/urc_pkg.sv $(sort $(filter-out rtl/urc_pkg.sv $(TOP_ONLY),$(wildcard rtl/*.sv)))

export FUNC_SDC := constraints/urc_part_func.sdc
export SHIFT_SDC := constraints/urc_part_shift.sdc

.PHONY: part-synth part-floorplan part-pdn part-global-place part-scan part-place part-early part-picture ci-part ci ci-units ci-cases ci-function

$(PART_DIR)/report $(PART_DIR)/log:
	mkdir -p $@

part-synth: | $(PART_DIR)/report $(PART_DIR)/log
	@$(STAMP) $(PART_DIR)/1_synth --in $(PART_RTL) flow/part/synth.tcl flow/common/platform.mk \
	  --set ROTATION_MULTIPLIERS=$(ROTATION_MULTIPLIERS) "LIBS=$(SLOW_LIBS) $(MACRO_LIBS)" \
	  --out $(PART_DIR)/1_synth.v --log $(PART_DIR)/log/1_synth.log -- yosys -c flow/part/synth.tcl

part-floorplan: part-synth
	@$(STAMP) $(PART_DIR)/2_floorplan --in $(PART_DIR)/1_synth.v flow/part/floorplan.py flow/part/scan.py \
	  --out $(PART_DIR)/2_floorplan.odb --log $(PART_DIR)/log/2_floorplan.log -- openroad -python -exit flow/part/floorplan.py

part-pdn: part-floorplan
	@$(STAMP) $(PART_DIR)/3_pdn --in $(PART_DIR)/2_floorplan.odb flow/part/pdn.tcl \
	  --out $(PART_DIR)/3_pdn.odb --log $(PART_DIR)/log/3_pdn.log -- openroad -exit -no_init flow/part/pdn.tcl

part-global-place: part-pdn
	@$(STAMP) $(PART_DIR)/4_1_global_place --in $(PART_DIR)/3_pdn.odb flow/part/global_place.tcl flow/common/load.tcl $(FUNC_SDC) \
	  --set PLACE_DENSITY=$(PLACE_DENSITY) \
	  --out $(PART_DIR)/4_1_global_place.odb --log $(PART_DIR)/log/4_1_global_place.log -- openroad -exit -no_init flow/part/global_place.tcl

part-scan: part-global-place
	@$(STAMP) $(PART_DIR)/4_2_scan --in $(PART_DIR)/4_1_global_place.odb flow/part/scan.py \
	  --out $(PART_DIR)/4_2_scan.odb --log $(PART_DIR)/log/4_2_scan.log -- openroad -python -exit flow/part/scan.py

part-place: part-scan
	@$(STAMP) $(PART_DIR)/4_place --in $(PART_DIR)/4_2_scan.odb flow/part/place.tcl flow/common/load.tcl $(FUNC_SDC) \
	  --out $(PART_DIR)/4_place.odb --log $(PART_DIR)/log/4_place.log -- openroad -exit -no_init flow/part/place.tcl

# constraints, macros and supplies on the globally placed, stitched partition
ci-part: part-scan
	@for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	  CHECK_DB=4_2_scan.odb CHECK_SDC=$$sdc openroad -exit -no_init flow/part/ci_check.tcl 2>&1 \
	    | tee $(PART_DIR)/log/ci_$$(basename $$sdc .sdc).log || exit 1; \
	done
	@! grep -E "not found|no valid objects|Warning: There (is|are)|ERROR" $(PART_DIR)/log/ci_urc_part_*.log
	openroad -python -exit scripts/check_floorplan.py $(PART_DIR)/2_floorplan.odb $(PART_DIR)/4_2_scan.odb

# every landing: unit benches, vectors, function checks of both levels, the partition through
# global placement and the early checks of both levels
PYTHON ?= python3
SIGNOFF_THREADS ?= 8
UNIT_BENCHES := tests/unit/engine/run.py tests/unit/ingest/run.py tests/unit/control/run.py tests/unit/top/run.py

ci: ci-units ci-cases ci-function ci-part ci-top-early
	signoff run signoff/urc_part.toml -j $(THREADS) --early $(PART_DIR)/4_2_scan.odb --out build/signoff/urc_part.early

ci-units:
	@for bench in $(UNIT_BENCHES); do \
	  echo "unit bench $$bench"; \
	  PYTHONPATH=model $(PYTHON) $$bench || exit 1; \
	done

# the committed vectors must be what the model writes now
ci-cases:
	PYTHONPATH=model $(PYTHON) tests/gen_part_cases.py
	PYTHONPATH=model $(PYTHON) tests/gen_top_cases.py
	PYTHONPATH=model $(PYTHON) tests/unit/engine/gen_vectors.py
	git diff --exit-code --stat -- tests/cases

ci-function:
	signoff run signoff/urc_part.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants --out build/signoff/urc_part.function
	signoff run signoff/urc_top.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants --out build/signoff/urc_top.function

part-early:
	signoff run signoff/urc_part.toml -j $(THREADS) --early $(PART_DIR)/4_place.odb --out build/signoff/urc_part.early

part-picture:
	openroad -python -exit flow/part/picture.py $(PART_DIR)/4_place.odb $(PART_DIR)/report/4_place.png

-include flow/top/top.mk
