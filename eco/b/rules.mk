ECO_B_DIR := build/eco_b
ECO_B_SOURCE := $(ECO_B_DIR)/source
ECO_B_PART_DIR := $(ECO_B_DIR)/urc_part
ECO_B_PART_RTL := $(patsubst rtl/%,$(ECO_B_SOURCE)/rtl/%,$(PART_RTL))
ECO_B_BASE_RUNS := workload reset traffic window range boost modulation slots

.PHONY: eco-b-source eco-b-synth eco-b-four-state eco-b-base-vectors

# A hunk that fails, or that needs fuzz, stops the target, since the base it was written against has moved.
eco-b-source:
	rm -rf $(ECO_B_SOURCE)
	mkdir -p $(ECO_B_SOURCE)
	cp -r rtl tb $(ECO_B_SOURCE)/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO_B_SOURCE) -i $(abspath eco/b/rtl.patch)
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO_B_SOURCE) -i $(abspath eco/b/tb.patch)

eco-b-synth: eco-b-source
	mkdir -p $(ECO_B_PART_DIR)/report $(ECO_B_PART_DIR)/log
	@$(STAMP) $(ECO_B_PART_DIR)/1_synth --in $(ECO_B_PART_RTL) flow/part/synth.tcl flow/common/platform.mk \
	  --set ROTATION_MULTIPLIERS=$(ROTATION_MULTIPLIERS) "LIBS=$(SLOW_LIBS) $(MACRO_LIBS)" \
	  --out $(ECO_B_PART_DIR)/1_synth.v --log $(ECO_B_PART_DIR)/log/1_synth.log \
	  -- env PART_DIR=$(ECO_B_PART_DIR) PART_RTL="$(ECO_B_PART_RTL)" yosys -c flow/part/synth.tcl

# on the synthesized netlist, with the revision's bench, which also reads the threshold after reset
eco-b-four-state: eco-b-synth
	$(PYTHON) scripts/four_state.py --top urc_part --netlist $(ECO_B_PART_DIR)/1_synth.v \
	  --bench $(ECO_B_SOURCE)/tb/four_state/urc_part_four_state_tb.sv --out $(ECO_B_DIR)/four_state

# without a threshold write, revision b must give the base's vectors, header line aside
eco-b-base-vectors:
	@for run in $(ECO_B_BASE_RUNS); do \
	  for kind in stim expect; do \
	    cmp <(tail -n +2 tests/cases/part/$$run.$$kind.hex) <(tail -n +2 tests/cases/part_eco_b/$$run.$$kind.hex) || exit 1; \
	  done; \
	done
	@echo "eco b: the base runs' vectors are unchanged"

# The revision's layout is made from the base's routed partition by flow/part/eco.py, and only the
# changed nets are routed again. The later stages are the base's own scripts, run in the revision's folder.
ECO_THREADS ?= 4
ECO_B_RUN := env PART_DIR=$(ECO_B_PART_DIR) THREADS=$(ECO_THREADS)
ECO_B_VIEWS := $(ECO_B_PART_DIR)/views

.PHONY: eco-b-place eco-b-route eco-b-final eco-b-views

eco-b-place: eco-b-synth part-final
	@$(STAMP) $(ECO_B_PART_DIR)/1_synth_link --in $(ECO_B_PART_DIR)/1_synth.v flow/part/eco_link.tcl \
	  --out $(ECO_B_PART_DIR)/1_synth.odb --log $(ECO_B_PART_DIR)/log/1_synth_link.log \
	  -- $(ECO_B_RUN) openroad -exit -no_init -threads 1 flow/part/eco_link.tcl
	@$(STAMP) $(PART_DIR)/7_leaf_slews --in $(PART_DIR)/6_final.odb $(PART_VIEWS)/urc_part.spef flow/part/leaf_slews.tcl \
	  flow/common/load_corners.tcl $(FUNC_SDC) --out $(PART_DIR)/report/7_leaf_slews.txt --log $(PART_DIR)/log/7_leaf_slews.log \
	  -- env LEAF_SPEF=$(PART_VIEWS)/urc_part.spef LEAF_SLEWS=$(PART_DIR)/report/7_leaf_slews.txt openroad -exit -no_init flow/part/leaf_slews.tcl
	@$(STAMP) $(ECO_B_PART_DIR)/6_1_eco --in $(PART_DIR)/6_final.odb $(ECO_B_PART_DIR)/1_synth.odb $(PART_DIR)/report/7_leaf_slews.txt flow/part/eco.py flow/part/scan.py scripts/sims/liberty.py \
	  flow/common/load_corners.tcl $(FUNC_SDC) \
	  --out $(ECO_B_PART_DIR)/6_1_eco.odb $(ECO_B_PART_DIR)/report/6_1_eco_nets.txt $(ECO_B_PART_DIR)/report/6_1_eco_cells.txt --log $(ECO_B_PART_DIR)/log/6_1_eco.log \
	  -- $(ECO_B_RUN) ECO_LABEL=b ECO_LEAF_SLEWS=$(PART_DIR)/report/7_leaf_slews.txt ECO_BASE_DB=$(PART_DIR)/6_final.odb ECO_SYNTH_DB=$(ECO_B_PART_DIR)/1_synth.odb \
	  openroad -python -exit -no_init -threads $(ECO_THREADS) flow/part/eco.py

# The changed nets are routed in a scratch session read from DEF, in which every other net is held as
# special wires, and their wiring is then spliced into the revision's database, each in a session of
# its own that starts the other as needed. The check compares every other net's wires with the eco's.
eco-b-route: eco-b-place
	@$(STAMP) $(ECO_B_PART_DIR)/6_2_route_in --in $(ECO_B_PART_DIR)/6_1_eco.odb flow/part/eco_route.tcl \
	  --out $(ECO_B_PART_DIR)/6_2_route_in.def --log $(ECO_B_PART_DIR)/log/6_2_route_in.log \
	  -- $(ECO_B_RUN) openroad -exit -no_init -threads 1 flow/part/eco_route.tcl
	@$(STAMP) $(ECO_B_PART_DIR)/6_2_route --in $(ECO_B_PART_DIR)/6_2_route_in.def $(ECO_B_PART_DIR)/6_1_eco.odb $(ECO_B_PART_DIR)/report/6_1_eco_nets.txt $(ECO_B_PART_DIR)/report/6_1_eco_cells.txt \
	  flow/part/eco_route.py flow/part/eco_route_splice.py flow/part/eco_route_drc.tcl \
	  --out $(ECO_B_PART_DIR)/6_2_route.odb $(ECO_B_PART_DIR)/6_2_route_wires.json $(ECO_B_PART_DIR)/report/6_2_route_nets.txt --log $(ECO_B_PART_DIR)/log/6_2_route.log \
	  -- $(ECO_B_RUN) openroad -python -exit -no_init -threads $(ECO_THREADS) flow/part/eco_route.py
	@$(STAMP) $(ECO_B_PART_DIR)/6_2_route_check --in $(ECO_B_PART_DIR)/6_1_eco.odb $(ECO_B_PART_DIR)/6_2_route.odb $(ECO_B_PART_DIR)/report/6_2_route_nets.txt \
	  flow/part/eco_route_check.py --log $(ECO_B_PART_DIR)/report/6_2_route_check.txt \
	  -- openroad -python -exit -no_init -threads 1 flow/part/eco_route_check.py \
	  $(ECO_B_PART_DIR)/6_1_eco.odb $(ECO_B_PART_DIR)/6_2_route.odb $(ECO_B_PART_DIR)/report/6_2_route_nets.txt
	@$(STAMP) $(ECO_B_PART_DIR)/6_3_route_spef --in $(ECO_B_PART_DIR)/6_2_route.odb flow/part/spef.tcl \
	  --out $(ECO_B_PART_DIR)/6_2_route.spef --log $(ECO_B_PART_DIR)/log/6_3_route_spef.log \
	  -- $(ECO_B_RUN) SPEF_DB=6_2_route.odb SPEF_OUT=$(ECO_B_PART_DIR)/6_2_route.spef openroad -exit -no_init flow/part/spef.tcl
	@$(STAMP) $(ECO_B_PART_DIR)/6_3_route_repair --in $(ECO_B_PART_DIR)/6_2_route.odb $(ECO_B_PART_DIR)/6_2_route.spef \
	  flow/part/route_repair.tcl flow/common/load_corners.tcl $(FUNC_SDC) \
	  --out $(ECO_B_PART_DIR)/6_3_route_repair.odb --log $(ECO_B_PART_DIR)/log/6_3_route_repair.log \
	  -- $(ECO_B_RUN) REPAIR_PORT_PATHS=0 openroad -exit -no_init flow/part/route_repair.tcl

eco-b-final: eco-b-route
	@$(STAMP) $(ECO_B_PART_DIR)/6_4_final --in $(ECO_B_PART_DIR)/6_3_route_repair.odb flow/part/finish.tcl \
	  --out $(ECO_B_PART_DIR)/6_final.odb $(ECO_B_PART_DIR)/6_final.def $(ECO_B_PART_DIR)/6_final.v \
	  --log $(ECO_B_PART_DIR)/log/6_4_final.log -- $(ECO_B_RUN) openroad -exit -no_init flow/part/finish.tcl
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_B_PART_DIR)/stream.lyt --lef-files $(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)) \
	  --reference-dir $(ECO_B_PART_DIR)
	@$(STAMP) $(ECO_B_PART_DIR)/6_5_stream --in $(ECO_B_PART_DIR)/6_final.def $(ECO_B_PART_DIR)/stream.lyt flow/part/stream.py \
	  --out $(ECO_B_PART_DIR)/6_final.gds --log $(ECO_B_PART_DIR)/log/6_5_stream.log \
	  -- $(ECO_B_RUN) klayout -zz -r flow/part/stream.py

# the base's hand-off views, under the same names
eco-b-views: eco-b-final
	mkdir -p $(ECO_B_VIEWS)
	@$(STAMP) $(ECO_B_PART_DIR)/7_spef --in $(ECO_B_PART_DIR)/6_final.odb flow/part/spef.tcl \
	  --out $(ECO_B_VIEWS)/urc_part.spef --log $(ECO_B_PART_DIR)/log/7_spef.log \
	  -- $(ECO_B_RUN) SPEF_DB=6_final.odb SPEF_OUT=$(ECO_B_VIEWS)/urc_part.spef openroad -exit -no_init flow/part/spef.tcl
	sed '/set_driving_cell/d' $(FUNC_SDC) > $(ECO_B_VIEWS)/urc_part_view.sdc
	@for corner in slow fast typical; do \
	  $(STAMP) $(ECO_B_PART_DIR)/7_view_$$corner --in $(ECO_B_PART_DIR)/6_final.odb $(ECO_B_VIEWS)/urc_part.spef \
	    $(ECO_B_VIEWS)/urc_part_view.sdc flow/part/views.tcl \
	    --out $(ECO_B_VIEWS)/urc_part_$$corner.lib --log $(ECO_B_PART_DIR)/log/7_view_$$corner.log \
	    -- $(ECO_B_RUN) VIEW_CORNER=$$corner openroad -exit -no_init flow/part/views.tcl || exit 1; \
	done
	@$(STAMP) $(ECO_B_PART_DIR)/7_lef --in $(ECO_B_VIEWS)/urc_part_abstract.lef $(ECO_B_PART_DIR)/6_final.odb flow/part/abstract_lef.py \
	  --out $(ECO_B_VIEWS)/urc_part.lef --log $(ECO_B_PART_DIR)/log/7_lef.log \
	  -- openroad -python -exit -no_init flow/part/abstract_lef.py $(ECO_B_VIEWS)/urc_part_abstract.lef \
	  $(ECO_B_PART_DIR)/6_final.odb $(ECO_B_VIEWS)/urc_part.lef
	cp $(ECO_B_PART_DIR)/6_final.gds $(ECO_B_VIEWS)/urc_part.gds
	cp $(ECO_B_PART_DIR)/6_final.v $(ECO_B_VIEWS)/urc_part.v
	cp $(FUNC_SDC) $(SHIFT_SDC) $(ECO_B_VIEWS)/
