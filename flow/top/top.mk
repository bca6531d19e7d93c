export TOP_DIR := build/urc_top
export TOP_THREADS := 3
export TOP_RTL ?= rtl/urc_pkg.sv $(filter-out rtl/urc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export TOP_FUNC_SDC := constraints/urc_top_func.sdc
export TOP_SHIFT_SDC := constraints/urc_top_shift.sdc
export TOP_FLOW_SDC := constraints/urc_top_flow.sdc

# partition views: the abstract of its own floorplan once it exists, else a port-only stand-in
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

.PHONY: top-synth top-abstract top-floorplan top-place ci-top-early

$(TOP_DIR)/report $(TOP_DIR)/log:
	mkdir -p $@

top-synth: | $(TOP_DIR)/report $(TOP_DIR)/log
	$(STAMP) $(TOP_DIR)/1_synth --in $(TOP_RTL) flow/top/synth.tcl flow/common/platform.mk \
	  --set "LIBS=$(SLOW_LIBS)" \
	  --out $(TOP_DIR)/1_synth.v --log $(TOP_DIR)/log/1_synth.log -- yosys -c flow/top/synth.tcl

top-abstract: | $(TOP_DIR)/report $(TOP_DIR)/log
	if [ -f $(PART_FLOORPLAN) ]; then \
	  $(STAMP) $(TOP_DIR)/0_abstract --in $(wildcard $(PART_PLACED) $(PART_GRID) $(PART_FLOORPLAN)) flow/top/abstract.tcl \
	    --out $(PART_LEF) --log $(TOP_DIR)/log/0_abstract.log -- $(TOP_TCL) flow/top/abstract.tcl; \
	else \
	  python3 flow/top/part_stub_lef.py rtl/urc_part.sv $(PART_LEF) --width $(PART_WIDTH) --height $(PART_HEIGHT); \
	fi
	if [ -f $(PART_PLACED) ]; then \
	  sed '/set_driving_cell/d' $(PART_FUNC_SDC) > $(TOP_DIR)/urc_part_view.sdc; \
	  for corner in slow fast typical; do \
	    $(STAMP) $(TOP_DIR)/0_view_$$corner --in $(PART_PLACED) $(TOP_DIR)/urc_part_view.sdc flow/top/part_view.tcl \
	      --out $(TOP_DIR)/urc_part_$$corner.lib --log $(TOP_DIR)/log/0_view_$$corner.log \
	      -- env VIEW_CORNER=$$corner $(TOP_TCL) flow/top/part_view.tcl || exit 1; \
	  done; \
	fi

top-floorplan: top-synth top-abstract
	$(STAMP) $(TOP_DIR)/2_1_floorplan --in $(TOP_DIR)/1_synth.v $(PART_LEF) flow/top/floorplan.py flow/part/scan.py flow/top/top.mk \
	  --out $(TOP_DIR)/2_1_floorplan.odb --log $(TOP_DIR)/log/2_1_floorplan.log -- $(TOP_PY) flow/top/floorplan.py
	$(STAMP) $(TOP_DIR)/2_2_pdn --in $(TOP_DIR)/2_1_floorplan.odb flow/top/pdn.tcl \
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

ci-top-early: top-synth top-abstract
	signoff run signoff/urc_top.toml --early $(TOP_DIR)/1_synth.v
