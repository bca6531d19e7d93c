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

.PHONY: part-synth part-floorplan part-pdn part-global-place part-scan part-place part-cts part-global-route part-route part-route-eco part-final part-views part-targets signoff part-early part-picture ci-part ci ci-units ci-cases ci-function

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

part-cts: part-place
	@$(STAMP) $(PART_DIR)/5_1_cts_tree --in $(PART_DIR)/4_place.odb flow/part/cts.tcl flow/common/load_corners.tcl $(FUNC_SDC) \
	  --out $(PART_DIR)/5_1_cts_tree.odb --log $(PART_DIR)/log/5_1_cts_tree.log -- openroad -exit -no_init flow/part/cts.tcl
	@$(STAMP) $(PART_DIR)/5_2_tree_sinks --in $(PART_DIR)/5_1_cts_tree.odb flow/part/tree_sinks.py flow/part/scan.py \
	  --out $(PART_DIR)/5_2_tree_sinks.odb --log $(PART_DIR)/log/5_2_tree_sinks.log -- openroad -python -exit flow/part/tree_sinks.py
	@$(STAMP) $(PART_DIR)/5_3_cts_repair --in $(PART_DIR)/5_2_tree_sinks.odb flow/part/cts_repair.tcl flow/common/load_corners.tcl $(FUNC_SDC) \
	  --out $(PART_DIR)/5_cts.odb --log $(PART_DIR)/log/5_3_cts_repair.log -- openroad -exit -no_init flow/part/cts_repair.tcl

part-global-route: part-cts
	@$(STAMP) $(PART_DIR)/6_1_global_route --in $(PART_DIR)/5_cts.odb flow/part/global_route.tcl flow/common/load_corners.tcl $(FUNC_SDC) \
	  --out $(PART_DIR)/6_1_global_route.odb $(PART_DIR)/6_1_route.guide --log $(PART_DIR)/log/6_1_global_route.log \
	  -- openroad -exit -no_init flow/part/global_route.tcl

part-route: part-global-route
	@$(STAMP) $(PART_DIR)/6_2_route --in $(PART_DIR)/6_1_global_route.odb $(PART_DIR)/6_1_route.guide flow/part/detail_route.tcl \
	  --out $(PART_DIR)/6_2_route.odb --log $(PART_DIR)/log/6_2_route.log -- openroad -exit -no_init flow/part/detail_route.tcl
	@$(STAMP) $(PART_DIR)/6_3_route_spef --in $(PART_DIR)/6_2_route.odb flow/part/spef.tcl \
	  --out $(PART_DIR)/6_2_route.spef --log $(PART_DIR)/log/6_3_route_spef.log \
	  -- env SPEF_DB=6_2_route.odb SPEF_OUT=$(PART_DIR)/6_2_route.spef openroad -exit -no_init flow/part/spef.tcl
	@$(STAMP) $(PART_DIR)/6_3_route_repair --in $(PART_DIR)/6_2_route.odb $(PART_DIR)/6_2_route.spef flow/part/route_repair.tcl flow/common/load_corners.tcl $(FUNC_SDC) \
	  --out $(PART_DIR)/6_3_route_repair.odb --log $(PART_DIR)/log/6_3_route_repair.log -- openroad -exit -no_init flow/part/route_repair.tcl

# The last misses of the routed partition are mended in two passes, shift mode and then the functional
# mode, and the nets of the placed or moved cells are routed again by the revisions' eco route, with
# every other net held as it is.
ROUTE_ECO_DIR := $(PART_DIR)/route_eco
ROUTE_ECO_RUN := env PART_DIR=$(PART_DIR) THREADS=$(THREADS) ROUTE_ECO_DIR=$(ROUTE_ECO_DIR)
ROUTE_ECO_ROUTE_RUN := env PART_DIR=$(ROUTE_ECO_DIR) THREADS=$(THREADS)

part-route-eco: part-route
	mkdir -p $(ROUTE_ECO_DIR)/report $(ROUTE_ECO_DIR)/log
	@$(STAMP) $(ROUTE_ECO_DIR)/6_1_shift --in $(PART_DIR)/6_3_route_repair.odb $(PART_DIR)/6_2_route.spef flow/part/route_eco.tcl \
	  flow/common/load_corners.tcl $(SHIFT_SDC) \
	  --out $(ROUTE_ECO_DIR)/6_1_shift.odb $(ROUTE_ECO_DIR)/report/shift_cells.txt $(ROUTE_ECO_DIR)/report/shift_nets.txt \
	  --log $(ROUTE_ECO_DIR)/log/6_1_shift.log -- $(ROUTE_ECO_RUN) ROUTE_ECO_MODE=shift openroad -exit -no_init flow/part/route_eco.tcl
	@$(STAMP) $(ROUTE_ECO_DIR)/6_1_leaves --in $(PART_DIR)/6_3_route_repair.odb $(PART_DIR)/6_2_route.spef flow/part/route_eco.tcl \
	  $(FUNC_SDC) --out $(ROUTE_ECO_DIR)/report/leaf_typical.txt \
	  --log $(ROUTE_ECO_DIR)/log/6_1_leaves.log -- $(ROUTE_ECO_RUN) ROUTE_ECO_MODE=leaves openroad -exit -no_init flow/part/route_eco.tcl
	@$(STAMP) $(ROUTE_ECO_DIR)/6_1_eco --in $(ROUTE_ECO_DIR)/6_1_shift.odb $(ROUTE_ECO_DIR)/report/shift_cells.txt \
	  $(ROUTE_ECO_DIR)/report/shift_nets.txt $(ROUTE_ECO_DIR)/report/leaf_typical.txt $(PART_DIR)/6_2_route.spef \
	  flow/part/route_eco.tcl flow/common/load_corners.tcl $(FUNC_SDC) \
	  --out $(ROUTE_ECO_DIR)/6_1_eco.odb $(ROUTE_ECO_DIR)/report/6_1_eco_nets.txt $(ROUTE_ECO_DIR)/report/6_1_eco_cells.txt \
	  --log $(ROUTE_ECO_DIR)/log/6_1_eco.log -- $(ROUTE_ECO_RUN) ROUTE_ECO_MODE=func openroad -exit -no_init flow/part/route_eco.tcl
	@$(STAMP) $(ROUTE_ECO_DIR)/6_2_route_in --in $(ROUTE_ECO_DIR)/6_1_eco.odb flow/part/eco_route.tcl \
	  --out $(ROUTE_ECO_DIR)/6_2_route_in.def --log $(ROUTE_ECO_DIR)/log/6_2_route_in.log \
	  -- $(ROUTE_ECO_ROUTE_RUN) openroad -exit -no_init -threads 1 flow/part/eco_route.tcl
	@$(STAMP) $(ROUTE_ECO_DIR)/6_2_route --in $(ROUTE_ECO_DIR)/6_2_route_in.def $(ROUTE_ECO_DIR)/6_1_eco.odb \
	  $(ROUTE_ECO_DIR)/report/6_1_eco_nets.txt $(ROUTE_ECO_DIR)/report/6_1_eco_cells.txt \
	  flow/part/eco_route.py flow/part/eco_route_splice.py flow/part/eco_route_drc.tcl \
	  --out $(ROUTE_ECO_DIR)/6_2_route.odb $(ROUTE_ECO_DIR)/6_2_route_wires.json $(ROUTE_ECO_DIR)/report/6_2_route_nets.txt \
	  --log $(ROUTE_ECO_DIR)/log/6_2_route.log -- $(ROUTE_ECO_ROUTE_RUN) openroad -python -exit -no_init -threads $(THREADS) flow/part/eco_route.py
	@$(STAMP) $(ROUTE_ECO_DIR)/6_2_route_check --in $(ROUTE_ECO_DIR)/6_1_eco.odb $(ROUTE_ECO_DIR)/6_2_route.odb \
	  $(ROUTE_ECO_DIR)/report/6_2_route_nets.txt flow/part/eco_route_check.py --log $(ROUTE_ECO_DIR)/report/6_2_route_check.txt \
	  -- openroad -python -exit -no_init -threads 1 flow/part/eco_route_check.py \
	  $(ROUTE_ECO_DIR)/6_1_eco.odb $(ROUTE_ECO_DIR)/6_2_route.odb $(ROUTE_ECO_DIR)/report/6_2_route_nets.txt

# fill, then the database, DEF, netlist and GDS
part-final: part-route-eco
	@$(STAMP) $(PART_DIR)/6_4_final --in $(ROUTE_ECO_DIR)/6_2_route.odb flow/part/finish.tcl \
	  --out $(PART_DIR)/6_final.odb $(PART_DIR)/6_final.def $(PART_DIR)/6_final.v --log $(PART_DIR)/log/6_4_final.log \
	  -- env FINAL_INPUT_DB=route_eco/6_2_route.odb openroad -exit -no_init flow/part/finish.tcl
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(PART_DIR)/stream.lyt --lef-files $(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)) --reference-dir $(PART_DIR)
	@$(STAMP) $(PART_DIR)/6_5_stream --in $(PART_DIR)/6_final.def $(PART_DIR)/stream.lyt flow/part/stream.py \
	  --out $(PART_DIR)/6_final.gds --log $(PART_DIR)/log/6_5_stream.log -- klayout -zz -r flow/part/stream.py

# hand-off views of the routed partition
PART_VIEWS := $(PART_DIR)/views

part-views: part-final
	mkdir -p $(PART_VIEWS)
	@$(STAMP) $(PART_DIR)/7_spef --in $(PART_DIR)/6_final.odb flow/part/spef.tcl \
	  --out $(PART_VIEWS)/urc_part.spef --log $(PART_DIR)/log/7_spef.log \
	  -- env SPEF_DB=6_final.odb SPEF_OUT=$(PART_VIEWS)/urc_part.spef openroad -exit -no_init flow/part/spef.tcl
	sed '/set_driving_cell/d' $(FUNC_SDC) > $(PART_VIEWS)/urc_part_view.sdc
	@for corner in slow fast typical; do \
	  $(STAMP) $(PART_DIR)/7_view_$$corner --in $(PART_DIR)/6_final.odb $(PART_VIEWS)/urc_part.spef $(PART_VIEWS)/urc_part_view.sdc flow/part/views.tcl \
	    --out $(PART_VIEWS)/urc_part_$$corner.lib --log $(PART_DIR)/log/7_view_$$corner.log \
	    -- env VIEW_CORNER=$$corner openroad -exit -no_init flow/part/views.tcl || exit 1; \
	done
	@$(STAMP) $(PART_DIR)/7_lef --in $(PART_VIEWS)/urc_part_abstract.lef $(PART_DIR)/6_final.odb flow/part/abstract_lef.py \
	  --out $(PART_VIEWS)/urc_part.lef --log $(PART_DIR)/log/7_lef.log \
	  -- openroad -python -exit -no_init flow/part/abstract_lef.py $(PART_VIEWS)/urc_part_abstract.lef $(PART_DIR)/6_final.odb \
	  $(PART_VIEWS)/urc_part.lef
	cp $(PART_DIR)/6_final.gds $(PART_VIEWS)/urc_part.gds
	cp $(PART_DIR)/6_final.v $(PART_VIEWS)/urc_part.v
	cp $(FUNC_SDC) $(SHIFT_SDC) $(PART_VIEWS)/

# targets that sign-off does not measure, on the routed partition
part-targets: part-views
	TARGET_DB=$(PART_DIR)/6_final.odb TARGET_SPEF=$(PART_VIEWS)/urc_part.spef openroad -exit -no_init scripts/check_targets.tcl \
	  | tee $(PART_DIR)/report/targets.txt

# Every level from a clean checkout to GDS, the sign-off run of each and the project's own checks.
# Once the partition is built, its sign-off run and simulations go on beside the top's build, and the
# top's own checks go on beside each other once its sign-off run is written. A step that fails does not
# stop the others: it leaves its name in build/signoff/failed, and the target fails at the end.
SIGNOFF_FAILED := build/signoff/failed
SIGNOFF_PART_THREADS ?= 4

.PHONY: signoff-part-checks signoff-top-build signoff-top-run signoff-top-checks

signoff:
	rm -rf $(SIGNOFF_FAILED) && mkdir -p $(SIGNOFF_FAILED)
	$(MAKE) part-targets || touch $(SIGNOFF_FAILED)/part-build
	$(MAKE) -j2 signoff-part-checks signoff-top-build
	$(MAKE) signoff-top-run
	$(MAKE) -j4 signoff-top-checks
	$(MAKE) $(SIGNOFF_ECO_STEPS)
	@failed=$$(ls $(SIGNOFF_FAILED)); \
	if [ -n "$$failed" ]; then echo "signoff: failed:" $$failed; exit 1; fi; \
	echo "signoff: every step passed"

signoff-part-checks:
	signoff run signoff/urc_part.toml -j $(SIGNOFF_PART_THREADS) --record --out build/signoff/urc_part \
	  || touch $(SIGNOFF_FAILED)/urc_part-signoff
	$(MAKE) part-scan-shift || touch $(SIGNOFF_FAILED)/part-scan-shift
	$(MAKE) part-four-state || touch $(SIGNOFF_FAILED)/part-four-state

signoff-top-build:
	$(MAKE) top-views || touch $(SIGNOFF_FAILED)/top-build
	$(MAKE) top-four-state || touch $(SIGNOFF_FAILED)/top-four-state

signoff-top-run:
	signoff run signoff/urc_top.toml -j $(SIGNOFF_THREADS) --record --out build/signoff/urc_top \
	  || touch $(SIGNOFF_FAILED)/urc_top-signoff

# the scan shift reads the sign-off run's netlists, and flat timing and the drop split its reports
signoff-top-checks: top-scan-shift-step flat-timing-step ir-split-step top-targets-step
top-scan-shift-step:
	$(MAKE) top-scan-shift || touch $(SIGNOFF_FAILED)/top-scan-shift
flat-timing-step:
	$(MAKE) -k -j2 flat-timing || touch $(SIGNOFF_FAILED)/flat-timing
ir-split-step:
	$(MAKE) ir-split || touch $(SIGNOFF_FAILED)/ir-split
top-targets-step:
	$(MAKE) top-targets || touch $(SIGNOFF_FAILED)/top-targets
.PHONY: top-scan-shift-step flat-timing-step ir-split-step top-targets-step

# Each late change is built from the base's databases once the base is done, and signed off at both
# levels. Its checks read the revision's own sign-off netlists and reports, in folders of their own.
ECO_REVISIONS := a b
SIGNOFF_ECO_STEPS := $(addprefix signoff-eco-,$(ECO_REVISIONS))
SIGNOFF_ECO_CHECKS := eco-scan-shift-step eco-four-state-step eco-flat-timing-step eco-ir-split-step eco-targets-step
ECO_PART_REPORT = build/signoff/urc_part_eco_$(ECO)/report.json
ECO_TOP_REPORT = build/signoff/urc_top_eco_$(ECO)/report.json
ECO_PART_NETLIST = build/signoff/urc_part_eco_$(ECO)/layout/final.v
ECO_TOP_NETLIST = build/signoff/urc_top_eco_$(ECO)/layout/final.v
ECO_FOUR_STATE_BENCH = $(wildcard build/eco_$(ECO)/source/tb/four_state/urc_part_four_state_tb.sv)

.PHONY: $(SIGNOFF_ECO_STEPS) signoff-eco-checks $(SIGNOFF_ECO_CHECKS)

$(SIGNOFF_ECO_STEPS): signoff-eco-%:
	$(MAKE) eco-$*-views || touch $(SIGNOFF_FAILED)/eco-$*-part-build
	signoff run signoff/urc_part_eco_$*.toml -j $(SIGNOFF_PART_THREADS) --record --out build/signoff/urc_part_eco_$* \
	  || touch $(SIGNOFF_FAILED)/urc_part_eco_$*-signoff
	$(MAKE) eco-$*-top-views || touch $(SIGNOFF_FAILED)/eco-$*-top-build
	$(MAKE) eco-$*-top-same || touch $(SIGNOFF_FAILED)/eco-$*-top-same
	signoff run signoff/urc_top_eco_$*.toml -j $(SIGNOFF_THREADS) --record --out build/signoff/urc_top_eco_$* \
	  || touch $(SIGNOFF_FAILED)/urc_top_eco_$*-signoff
	$(MAKE) -j4 ECO=$* signoff-eco-checks

signoff-eco-checks: $(SIGNOFF_ECO_CHECKS)
eco-scan-shift-step:
	$(MAKE) top-scan-shift TOP_FINAL_NETLIST=$(ECO_TOP_NETLIST) PART_FINAL_NETLIST=$(ECO_PART_NETLIST) \
	  SIMS_DIR=build/sims/eco_$(ECO) || touch $(SIGNOFF_FAILED)/eco-$(ECO)-scan-shift
eco-four-state-step:
	$(PYTHON) scripts/four_state.py --top urc_part --netlist $(ECO_PART_NETLIST) \
	  $(if $(ECO_FOUR_STATE_BENCH),--bench $(ECO_FOUR_STATE_BENCH)) --out build/sims/eco_$(ECO)/part_four_state \
	  || touch $(SIGNOFF_FAILED)/eco-$(ECO)-four-state
eco-flat-timing-step:
	$(MAKE) -k -j2 flat-timing FLAT_DIR=build/flat_timing_eco_$(ECO) \
	  FLAT_TOP_NETLIST=build/eco_$(ECO)/urc_top/6_final.v FLAT_TOP_SPEF=build/eco_$(ECO)/urc_top/views/urc_top.spef \
	  FLAT_PART_NETLIST=build/eco_$(ECO)/urc_part/views/urc_part.v FLAT_PART_SPEF=build/eco_$(ECO)/urc_part/views/urc_part.spef \
	  TOP_REPORT=$(ECO_TOP_REPORT) PART_REPORT=$(ECO_PART_REPORT) || touch $(SIGNOFF_FAILED)/eco-$(ECO)-flat-timing
eco-ir-split-step:
	$(PYTHON) scripts/check_ir_split.py --part $(ECO_PART_REPORT) --top $(ECO_TOP_REPORT) \
	  || touch $(SIGNOFF_FAILED)/eco-$(ECO)-ir-split
eco-targets-step:
	mkdir -p build/eco_$(ECO)/urc_top/report
	openroad -python -exit -no_init scripts/check_targets_top.py build/eco_$(ECO)/urc_top/6_final.odb \
	  build/eco_$(ECO)/urc_part/6_final.odb | tee build/eco_$(ECO)/urc_top/report/targets.txt \
	  || touch $(SIGNOFF_FAILED)/eco-$(ECO)-targets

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

# The steps run side by side, on at most 15 cores: 3 for the partition's function checks and 5 for the
# top's, 2 for the unit benches, 4 for the partition's flow and its early checks, and 1 for the top's
# synthesis and early checks. The vectors are compared first, because the generators rewrite the files
# that the benches read. The top's early checks wait for the partition's grid, since the top's abstract of
# the partition is cut from it. A step that fails leaves its name in build/ci/failed and does not stop
# the others.
CI_FAILED := build/ci/failed
CI_PART_FUNCTION_THREADS ?= 3
CI_TOP_FUNCTION_THREADS ?= 5
CI_FLOW_THREADS ?= 4
CI_EARLY_THREADS ?= 1
CI_FUNCTION_CHECKS := lock,design,bench,mutants,coverage
CI_STEPS := ci-units-step ci-function-part-step ci-function-top-step ci-part-step ci-top-early-step

ci_step = start=$$(date +%s); \
  if $(2); then result=passed; else result=failed; touch $(CI_FAILED)/$(1); fi; \
  echo "ci: $(1) $$result in $$(( $$(date +%s) - start )) s"

.PHONY: ci-cases-step ci-part-grid-step ci-top-synth-step $(CI_STEPS) ci-function-part ci-function-top

ci:
	rm -rf $(CI_FAILED) && mkdir -p $(CI_FAILED)
	$(MAKE) -j8 --output-sync=recurse $(CI_STEPS)
	@failed=$$(ls $(CI_FAILED)); \
	if [ -n "$$failed" ]; then echo "ci: failed:" $$failed; exit 1; fi; \
	echo "ci: every step passed"

ci-cases-step:
	@$(call ci_step,cases,$(MAKE) ci-cases)

ci-units-step: ci-cases-step
	@$(call ci_step,units,$(MAKE) ci-units)

ci-function-part-step: ci-cases-step
	@$(call ci_step,function-part,$(MAKE) ci-function-part)

ci-function-top-step: ci-cases-step
	@$(call ci_step,function-top,$(MAKE) ci-function-top)

ci-part-grid-step:
	@$(call ci_step,part-grid,$(MAKE) THREADS=$(CI_FLOW_THREADS) part-pdn)

ci-part-step: ci-part-grid-step
	@$(call ci_step,part-flow,test ! -e $(CI_FAILED)/part-grid && $(MAKE) THREADS=$(CI_FLOW_THREADS) ci-part \
	  && signoff run signoff/urc_part.toml -j $(CI_FLOW_THREADS) --early $(PART_DIR)/4_2_scan.odb --out build/signoff/urc_part.early)

ci-top-synth-step:
	@$(call ci_step,top-synth,$(MAKE) top-synth)

ci-top-early-step: ci-top-synth-step ci-part-grid-step
	@$(call ci_step,top-early,test ! -e $(CI_FAILED)/top-synth && test ! -e $(CI_FAILED)/part-grid && $(MAKE) TOP_THREADS=$(CI_EARLY_THREADS) top-abstract \
	  && signoff run signoff/urc_top.toml -j $(CI_EARLY_THREADS) --early $(TOP_DIR)/1_synth.v)

ci-units:
	@for bench in $(UNIT_BENCHES); do \
	  echo "unit bench $$bench"; \
	  PYTHONPATH=model $(PYTHON) $$bench || exit 1; \
	done

# the committed vectors must be what the model writes now
ci-cases:
	PYTHONPATH=model $(PYTHON) tests/gen_part_cases.py
	PYTHONPATH=model $(PYTHON) tests/gen_part_cases.py --revision b
	PYTHONPATH=model $(PYTHON) tests/gen_part_cases.py --revision a
	PYTHONPATH=model $(PYTHON) tests/gen_top_cases.py
	PYTHONPATH=model $(PYTHON) tests/gen_top_cases.py --revision a
	PYTHONPATH=model $(PYTHON) tests/gen_top_cases.py --revision b
	PYTHONPATH=model $(PYTHON) tests/unit/engine/gen_vectors.py
	git diff --exit-code --stat -- tests/cases

ci-function: ci-function-part ci-function-top

ci-function-part:
	signoff run signoff/urc_part.toml -j $(CI_PART_FUNCTION_THREADS) --only $(CI_FUNCTION_CHECKS) --out build/signoff/urc_part.function

ci-function-top:
	signoff run signoff/urc_top.toml -j $(CI_TOP_FUNCTION_THREADS) --only $(CI_FUNCTION_CHECKS) --out build/signoff/urc_top.function

part-early:
	signoff run signoff/urc_part.toml -j $(THREADS) --early $(PART_DIR)/4_place.odb --out build/signoff/urc_part.early

part-picture:
	openroad -python -exit flow/part/picture.py $(PART_DIR)/4_place.odb $(PART_DIR)/report/4_place.png

-include flow/top/top.mk
include flow/common/sims.mk

-include $(wildcard eco/*/rules.mk)
include eco/top.mk
