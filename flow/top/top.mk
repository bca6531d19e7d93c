export TOP_DIR := build/urc_top
export TOP_THREADS ?= 4
export TOP_RTL ?= rtl/urc_pkg.sv $(filter-out rtl/urc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export TOP_FUNC_SDC := constraints/urc_top_func.sdc
export TOP_SHIFT_SDC := constraints/urc_top_shift.sdc
export TOP_FLOW_SDC := constraints/urc_top_flow.sdc

# partition views: the routed partition's hand-off views once they exist, else the abstract of its own
# floorplan, else a port-only stand-in
PART_HANDOFF := $(PART_DIR)/views
PART_HANDOFF_FILES := urc_part.lef urc_part_slow.lib urc_part_fast.lib urc_part_typical.lib urc_part.gds urc_part.v urc_part.spef \
  urc_part_view.sdc
PART_FLOORPLAN := $(PART_DIR)/2_floorplan.odb
PART_GRID := $(PART_DIR)/3_pdn.odb
export PART_PLACED := $(PART_DIR)/4_place.odb
export PART_WIDTH := 195
export PART_HEIGHT := 150
export PART_LEF := $(TOP_DIR)/urc_part.lef
export TYPICAL_LIBS := $(call lib_set,TT)
PART_FUNC_SDC := constraints/urc_part_func.sdc

# floorplan and grid
export TOP_CHANNEL := 12
export TOP_MIN_LAYER := M2
export TOP_MAX_LAYER := M7
export TOP_POWER_LAYERS := M8 M9
export TOP_PLACE_DENSITY := 0.55
export TOP_FEED_DENSITY := 0.5

TOP_PY := openroad -python -exit -no_init -threads $(TOP_THREADS)
TOP_TCL := openroad -exit -no_init -threads $(TOP_THREADS)

# detailed routing takes more threads than the other stages
export TOP_ROUTE_THREADS ?= 6

.PHONY: top-synth top-abstract top-floorplan top-place top-cts top-global-route top-route top-route-repair top-final top-views ci-top-early

$(TOP_DIR)/report $(TOP_DIR)/log:
	mkdir -p $@

top-synth: | $(TOP_DIR)/report $(TOP_DIR)/log
	$(STAMP) $(TOP_DIR)/1_synth --in $(TOP_RTL) flow/top/synth.tcl flow/common/platform.mk \
	  --set "LIBS=$(SLOW_LIBS)" \
	  --out $(TOP_DIR)/1_synth.v --log $(TOP_DIR)/log/1_synth.log -- yosys -c flow/top/synth.tcl

# The views are copied under a stamp, so the top's stages follow their content and not the partition's
# own targets, and a partition rebuilt under way leaves the top's copies alone.
top-abstract: | $(TOP_DIR)/report $(TOP_DIR)/log
	if [ -f $(PART_HANDOFF)/urc_part.lef ]; then \
	  for file in $(PART_HANDOFF_FILES); do \
	    $(STAMP) $(TOP_DIR)/0_$$file --in $(PART_HANDOFF)/$$file --out $(TOP_DIR)/$$file \
	      -- cp $(PART_HANDOFF)/$$file $(TOP_DIR)/$$file || exit 1; \
	  done; \
	elif [ -f $(PART_FLOORPLAN) ]; then \
	  $(STAMP) $(TOP_DIR)/0_abstract --in $(wildcard $(PART_PLACED) $(PART_GRID) $(PART_FLOORPLAN)) flow/top/abstract.tcl \
	    --out $(PART_LEF) --log $(TOP_DIR)/log/0_abstract.log -- $(TOP_TCL) flow/top/abstract.tcl; \
	else \
	  python3 flow/top/part_stub_lef.py rtl/urc_part.sv $(PART_LEF) --width $(PART_WIDTH) --height $(PART_HEIGHT); \
	fi
	if [ ! -f $(PART_HANDOFF)/urc_part.lef ] && [ -f $(PART_PLACED) ]; then \
	  sed '/set_driving_cell/d' $(PART_FUNC_SDC) > $(TOP_DIR)/urc_part_view.sdc; \
	  for corner in slow fast typical; do \
	    $(STAMP) $(TOP_DIR)/0_view_$$corner --in $(PART_PLACED) $(TOP_DIR)/urc_part_view.sdc flow/top/part_view.tcl \
	      --out $(TOP_DIR)/urc_part_$$corner.lib --log $(TOP_DIR)/log/0_view_$$corner.log \
	      -- env VIEW_CORNER=$$corner $(TOP_TCL) flow/top/part_view.tcl || exit 1; \
	  done; \
	fi

top-floorplan: top-synth top-abstract
	$(STAMP) $(TOP_DIR)/2_1_floorplan --in $(TOP_DIR)/1_synth.v $(PART_LEF) flow/top/floorplan.py flow/part/scan.py \
	  --set TOP_CHANNEL=$(TOP_CHANNEL) TOP_MIN_LAYER=$(TOP_MIN_LAYER) TOP_MAX_LAYER=$(TOP_MAX_LAYER) \
	  --out $(TOP_DIR)/2_1_floorplan.odb --log $(TOP_DIR)/log/2_1_floorplan.log -- $(TOP_PY) flow/top/floorplan.py
	$(STAMP) $(TOP_DIR)/2_2_pdn --in $(TOP_DIR)/2_1_floorplan.odb flow/top/pdn.tcl --set "TOP_POWER_LAYERS=$(TOP_POWER_LAYERS)" \
	  --out $(TOP_DIR)/2_2_pdn.odb --log $(TOP_DIR)/log/2_2_pdn.log -- $(TOP_TCL) flow/top/pdn.tcl
	$(STAMP) $(TOP_DIR)/2_3_feeds --in $(TOP_DIR)/2_2_pdn.odb flow/top/feeds.py --set TOP_FEED_DENSITY=$(TOP_FEED_DENSITY) \
	  --out $(TOP_DIR)/2_floorplan.odb --log $(TOP_DIR)/log/2_3_feeds.log -- $(TOP_PY) flow/top/feeds.py

top-place: top-floorplan
	$(STAMP) $(TOP_DIR)/3_1_global_place --in $(TOP_DIR)/2_floorplan.odb $(wildcard $(TOP_DIR)/urc_part_slow.lib) $(TOP_FUNC_SDC) $(TOP_FLOW_SDC) \
	  flow/top/load.tcl flow/top/global_place.tcl --set TOP_PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
	  --out $(TOP_DIR)/3_1_global_place.odb --log $(TOP_DIR)/log/3_1_global_place.log -- $(TOP_TCL) flow/top/global_place.tcl
	$(STAMP) $(TOP_DIR)/3_2_scan --in $(TOP_DIR)/3_1_global_place.odb flow/top/chains.py flow/part/scan.py \
	  --out $(TOP_DIR)/3_2_scan.odb --log $(TOP_DIR)/log/3_2_scan.log -- $(TOP_PY) flow/top/chains.py
	$(STAMP) $(TOP_DIR)/3_place --in $(TOP_DIR)/3_2_scan.odb $(wildcard $(TOP_DIR)/urc_part_slow.lib) $(TOP_FUNC_SDC) $(TOP_FLOW_SDC) \
	  flow/top/load.tcl flow/top/place.tcl \
	  --out $(TOP_DIR)/3_place.odb --log $(TOP_DIR)/log/3_place.log -- $(TOP_TCL) flow/top/place.tcl
	$(TOP_TCL) flow/top/report.tcl | tee $(TOP_DIR)/log/3_report.log
	$(TOP_PY) flow/top/picture.py $(TOP_DIR)/3_place.odb $(TOP_DIR)/report/3_place.png
	openroad -python -exit -no_init scripts/check_floorplan_top.py $(TOP_DIR)/3_place.odb

# Clock trunk to the partitions and taps for the top's own sinks, trees below the taps, and the taps
# balanced to the partitions' registers by the partition's insertion delay, which is measured on its
# hand-off netlist and parasitics.
TOP_PART_LIBS = $(TOP_DIR)/urc_part_slow.lib $(TOP_DIR)/urc_part_fast.lib
TOP_LOAD = flow/top/load_corners.tcl flow/common/load_corners.tcl

top-cts: top-place
	$(STAMP) $(TOP_DIR)/5_0_insertion --in $(TOP_DIR)/urc_part.v $(TOP_DIR)/urc_part.spef $(TOP_DIR)/urc_part_view.sdc flow/top/part_insertion.tcl \
	  --out $(TOP_DIR)/urc_part_insertion.txt --log $(TOP_DIR)/log/5_0_insertion.log -- sta -no_splash -exit flow/top/part_insertion.tcl
	$(STAMP) $(TOP_DIR)/5_1_cts_trunk --in $(TOP_DIR)/3_place.odb $(TOP_PART_LIBS) $(TOP_FUNC_SDC) flow/top/cts.tcl $(TOP_LOAD) \
	  --out $(TOP_DIR)/5_1_cts_trunk.odb --log $(TOP_DIR)/log/5_1_cts_trunk.log -- $(TOP_TCL) flow/top/cts.tcl
	$(STAMP) $(TOP_DIR)/5_2_cts_balance --in $(TOP_DIR)/5_1_cts_trunk.odb $(TOP_PART_LIBS) $(TOP_DIR)/urc_part_insertion.txt $(TOP_FUNC_SDC) \
	  flow/top/cts_balance.tcl $(TOP_LOAD) \
	  --out $(TOP_DIR)/5_2_cts_balance.odb --log $(TOP_DIR)/log/5_2_cts_balance.log -- $(TOP_TCL) flow/top/cts_balance.tcl
	$(STAMP) $(TOP_DIR)/5_3_cts_repair --in $(TOP_DIR)/5_2_cts_balance.odb $(TOP_PART_LIBS) $(TOP_DIR)/urc_part_insertion.txt $(TOP_FUNC_SDC) $(TOP_FLOW_SDC) \
	  flow/top/cts_repair.tcl flow/top/clock_report.tcl $(TOP_LOAD) \
	  --out $(TOP_DIR)/5_cts.odb --log $(TOP_DIR)/log/5_3_cts_repair.log -- $(TOP_TCL) flow/top/cts_repair.tcl

# Global routing may end with overflow and leave the rest to detailed routing. Run 080 ended global routing
# with 347, most of it in one gcell column over W4, and detailed routing cleared it. 0 stops there instead.
export TOP_ALLOW_CONGESTION ?= 1

top-global-route: top-cts
	$(STAMP) $(TOP_DIR)/6_1_global_route --in $(TOP_DIR)/5_cts.odb $(TOP_PART_LIBS) $(TOP_DIR)/urc_part_insertion.txt $(TOP_FUNC_SDC) $(TOP_FLOW_SDC) \
	  flow/top/global_route.tcl flow/top/clock_report.tcl $(TOP_LOAD) --set TOP_ALLOW_CONGESTION=$(TOP_ALLOW_CONGESTION) \
	  --out $(TOP_DIR)/6_1_global_route.odb $(TOP_DIR)/6_1_route.guide --log $(TOP_DIR)/log/6_1_global_route.log \
	  -- $(TOP_TCL) flow/top/global_route.tcl
	$(STAMP) $(TOP_DIR)/6_1_2_slew_plan --in $(TOP_DIR)/6_1_global_route.odb $(TOP_PART_LIBS) $(TOP_FUNC_SDC) $(TOP_FLOW_SDC) \
	  flow/top/slew_plan.tcl $(TOP_LOAD) --set TOP_ALLOW_CONGESTION=$(TOP_ALLOW_CONGESTION) \
	  --out $(TOP_DIR)/6_1_2_slew_plan.odb $(TOP_DIR)/6_1_2_route.guide --log $(TOP_DIR)/log/6_1_2_slew_plan.log \
	  -- $(TOP_TCL) flow/top/slew_plan.tcl

top-route: top-global-route
	$(STAMP) $(TOP_DIR)/6_2_route --in $(TOP_DIR)/6_1_2_slew_plan.odb $(TOP_DIR)/6_1_2_route.guide flow/top/detail_route.tcl $(TOP_LOAD) \
	  --out $(TOP_DIR)/6_2_route.odb --log $(TOP_DIR)/log/6_2_route.log -- $(TOP_TCL) flow/top/detail_route.tcl

# The route ECO's hold buffers are on. Run 104's route repair left one hold miss in the top itself, a
# merge register's output into a feed link's scan input (-3.6 ps at FF, in flat timing too), and ten more
# endpoints within the 4 ps margin. In run 088, 41 buffers on 29 endpoints left 169 violations in the
# channel of feed 5's hub stage that 64 iterations did not clear, so TOP_ROUTE_ECO=0 turns them off.
TOP_ROUTE_ECO ?= 1
export TOP_ROUTE_ECO
# The route ECO's spacing rule on the nets within 15% of the slew limit on the extracted wires is on.
TOP_SLEW_ECO ?= 1
export TOP_SLEW_ECO

# the last repair, on the routed wires extracted in a session of their own, then delay buffers on the
# hold misses that it leaves, routed again incrementally
top-route-repair: top-route
	$(STAMP) $(TOP_DIR)/6_3_route_spef --in $(TOP_DIR)/6_2_route.odb flow/top/spef.tcl \
	  --out $(TOP_DIR)/6_2_route.spef --log $(TOP_DIR)/log/6_3_route_spef.log \
	  -- env SPEF_DB=6_2_route.odb SPEF_OUT=$(TOP_DIR)/6_2_route.spef $(TOP_TCL) flow/top/spef.tcl
	$(STAMP) $(TOP_DIR)/6_3_route_repair --in $(TOP_DIR)/6_2_route.odb $(TOP_DIR)/6_2_route.spef $(TOP_PART_LIBS) $(TOP_FUNC_SDC) $(TOP_FLOW_SDC) \
	  flow/top/route_repair.tcl $(TOP_LOAD) \
	  --out $(TOP_DIR)/6_3_route_repair.odb --log $(TOP_DIR)/log/6_3_route_repair.log -- $(TOP_TCL) flow/top/route_repair.tcl
	$(STAMP) $(TOP_DIR)/6_4_1_route_eco_gr --in $(TOP_DIR)/6_3_route_repair.odb $(TOP_DIR)/6_2_route.spef $(TOP_PART_LIBS) $(TOP_FUNC_SDC) $(TOP_FLOW_SDC) \
	  flow/top/route_eco.tcl $(TOP_LOAD) --set TOP_ROUTE_ECO=$(TOP_ROUTE_ECO) TOP_SLEW_ECO=$(TOP_SLEW_ECO) \
	  --out $(TOP_DIR)/6_4_1_route_eco_gr.odb $(TOP_DIR)/6_4_route_eco.guide --log $(TOP_DIR)/log/6_4_1_route_eco_gr.log \
	  -- $(TOP_TCL) flow/top/route_eco.tcl
	$(STAMP) $(TOP_DIR)/6_4_route_eco --in $(TOP_DIR)/6_4_1_route_eco_gr.odb $(TOP_DIR)/6_4_route_eco.guide \
	  flow/top/route_eco_detail.tcl flow/top/wire_layers.tcl $(TOP_LOAD) \
	  --out $(TOP_DIR)/6_4_route_eco.odb --log $(TOP_DIR)/log/6_4_route_eco.log -- $(TOP_TCL) flow/top/route_eco_detail.tcl

# fill, then the database, DEF and netlist, and the GDS with the partition's own
top-final: top-route-repair
	$(STAMP) $(TOP_DIR)/6_4_final --in $(TOP_DIR)/6_4_route_eco.odb flow/top/finish.tcl $(TOP_LOAD) \
	  --out $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v --log $(TOP_DIR)/log/6_4_final.log \
	  -- $(TOP_TCL) flow/top/finish.tcl
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_DIR)/stream.lyt --lef-files $(abspath $(TECH_LEF) $(CELL_LEFS) $(PART_LEF)) --reference-dir $(TOP_DIR)
	$(STAMP) $(TOP_DIR)/6_5_stream --in $(TOP_DIR)/6_final.def $(TOP_DIR)/stream.lyt $(TOP_DIR)/urc_part.gds flow/top/stream.py \
	  --out $(TOP_DIR)/6_final.gds --log $(TOP_DIR)/log/6_5_stream.log -- klayout -zz -r flow/top/stream.py
	$(TOP_PY) flow/top/picture.py $(TOP_DIR)/6_final.odb $(TOP_DIR)/report/6_final.png

# hand-off views of the routed top: its own parasitics with the partitions as macros, netlist, SDC,
# Liberty of each corner from its own session, abstract and GDS
TOP_VIEWS := $(TOP_DIR)/views

top-views: top-final
	mkdir -p $(TOP_VIEWS)
	$(STAMP) $(TOP_DIR)/7_spef --in $(TOP_DIR)/6_final.odb flow/top/spef.tcl \
	  --out $(TOP_VIEWS)/urc_top.spef --log $(TOP_DIR)/log/7_spef.log \
	  -- env SPEF_DB=6_final.odb SPEF_OUT=$(TOP_VIEWS)/urc_top.spef $(TOP_TCL) flow/top/spef.tcl
	sed '/set_driving_cell/d' $(TOP_FUNC_SDC) > $(TOP_VIEWS)/urc_top_view.sdc
	for corner in slow fast typical; do \
	  $(STAMP) $(TOP_DIR)/7_view_$$corner --in $(TOP_DIR)/6_final.odb $(TOP_VIEWS)/urc_top.spef $(TOP_VIEWS)/urc_top_view.sdc \
	    $(TOP_DIR)/urc_part_$$corner.lib flow/top/views.tcl \
	    --out $(TOP_VIEWS)/urc_top_$$corner.lib --log $(TOP_DIR)/log/7_view_$$corner.log \
	    -- env VIEW_CORNER=$$corner $(TOP_TCL) flow/top/views.tcl || exit 1; \
	done
	cp $(TOP_DIR)/6_final.gds $(TOP_VIEWS)/urc_top.gds
	cp $(TOP_DIR)/6_final.v $(TOP_VIEWS)/urc_top.v
	cp $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(TOP_VIEWS)/

# targets that sign-off does not measure on the whole chip: the SLVT share over the top and eight partitions
.PHONY: top-targets
top-targets: top-views
	openroad -python -exit -no_init scripts/check_targets_top.py $(TOP_DIR)/6_final.odb $(PART_DIR)/6_final.odb \
	  | tee $(TOP_DIR)/report/targets.txt

ci-top-early: top-synth top-abstract
	signoff run signoff/urc_top.toml --early $(TOP_DIR)/1_synth.v
