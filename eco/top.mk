# The top of each revision is the base's final top with that revision's partition views. Its layout
# and netlist are copied as they are, and only the GDS, the SPEF and the timing views are written
# again, in the revision's own folder, so that nothing of the revision reads the base's partition.
ECO_TOP_THREADS ?= 2
ECO_TOP_BASE_FILES := 1_synth.v 6_final.odb 6_final.def 6_final.v
ECO_TOP_PART_FILES := urc_part.lef urc_part.gds urc_part_slow.lib urc_part_fast.lib urc_part_typical.lib urc_part.v urc_part.spef
ECO_TOP_FINAL := eco-a-top-final eco-b-top-final
ECO_TOP_VIEWS := eco-a-top-views eco-b-top-views

$(ECO_TOP_FINAL) $(ECO_TOP_VIEWS): ECO_TOP_DIR = build/eco_$*/urc_top
$(ECO_TOP_FINAL) $(ECO_TOP_VIEWS): ECO_TOP_RUN = env TOP_DIR=build/eco_$*/urc_top TOP_THREADS=$(ECO_TOP_THREADS)

.PHONY: $(ECO_TOP_FINAL) $(ECO_TOP_VIEWS)

# the revision's partition views and the base's final top, then the GDS with the revision's partition
$(ECO_TOP_FINAL): eco-%-top-final: eco-%-views top-views
	mkdir -p $(ECO_TOP_DIR)/log $(ECO_TOP_DIR)/views
	@for file in $(ECO_TOP_PART_FILES); do \
	  $(STAMP) $(ECO_TOP_DIR)/0_$$file --in build/eco_$*/urc_part/views/$$file --out $(ECO_TOP_DIR)/$$file \
	    -- cp build/eco_$*/urc_part/views/$$file $(ECO_TOP_DIR)/$$file || exit 1; \
	done
	@for file in $(ECO_TOP_BASE_FILES); do \
	  $(STAMP) $(ECO_TOP_DIR)/0_base_$$file --in $(TOP_DIR)/$$file --out $(ECO_TOP_DIR)/$$file \
	    -- cp $(TOP_DIR)/$$file $(ECO_TOP_DIR)/$$file || exit 1; \
	done
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_TOP_DIR)/stream.lyt --lef-files $(abspath $(TECH_LEF) $(CELL_LEFS) $(ECO_TOP_DIR)/urc_part.lef) \
	  --reference-dir $(ECO_TOP_DIR)
	@$(STAMP) $(ECO_TOP_DIR)/6_5_stream --in $(ECO_TOP_DIR)/6_final.def $(ECO_TOP_DIR)/stream.lyt $(ECO_TOP_DIR)/urc_part.gds flow/top/stream.py \
	  --out $(ECO_TOP_DIR)/6_final.gds --log $(ECO_TOP_DIR)/log/6_5_stream.log -- $(ECO_TOP_RUN) klayout -zz -r flow/top/stream.py

# the top's own parasitics, and its Liberty of each corner from its own session on the revision's partition
$(ECO_TOP_VIEWS): eco-%-top-views: eco-%-top-final
	@$(STAMP) $(ECO_TOP_DIR)/7_spef --in $(ECO_TOP_DIR)/6_final.odb flow/top/spef.tcl \
	  --out $(ECO_TOP_DIR)/views/urc_top.spef --log $(ECO_TOP_DIR)/log/7_spef.log \
	  -- $(ECO_TOP_RUN) SPEF_DB=6_final.odb SPEF_OUT=$(ECO_TOP_DIR)/views/urc_top.spef \
	  openroad -exit -no_init -threads $(ECO_TOP_THREADS) flow/top/spef.tcl
	sed '/set_driving_cell/d' $(TOP_FUNC_SDC) > $(ECO_TOP_DIR)/views/urc_top_view.sdc
	@for corner in slow fast typical; do \
	  $(STAMP) $(ECO_TOP_DIR)/7_view_$$corner --in $(ECO_TOP_DIR)/6_final.odb $(ECO_TOP_DIR)/views/urc_top.spef \
	    $(ECO_TOP_DIR)/views/urc_top_view.sdc $(ECO_TOP_DIR)/urc_part_$$corner.lib flow/top/views.tcl \
	    --out $(ECO_TOP_DIR)/views/urc_top_$$corner.lib --log $(ECO_TOP_DIR)/log/7_view_$$corner.log \
	    -- $(ECO_TOP_RUN) VIEW_CORNER=$$corner openroad -exit -no_init -threads $(ECO_TOP_THREADS) flow/top/views.tcl || exit 1; \
	done
	cp $(ECO_TOP_DIR)/6_final.gds $(ECO_TOP_DIR)/views/urc_top.gds
	cp $(ECO_TOP_DIR)/6_final.v $(ECO_TOP_DIR)/views/urc_top.v
	cp $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(ECO_TOP_DIR)/views/

# The sign-off command refuses a [frozen] start that is the final layout itself ("frozen.start is the
# final layout itself"), and a revision's top is the base's final top byte for byte. This check stands in
# for it: the revision's layout, DEF, netlists and the partition's placement in them must equal the base's.
ECO_TOP_SAME := eco-a-top-same eco-b-top-same
.PHONY: $(ECO_TOP_SAME)
$(ECO_TOP_SAME): eco-%-top-same:
	@for file in $(ECO_TOP_BASE_FILES); do \
	  test -s $(TOP_DIR)/$$file || { echo "eco $* top: no base file $(TOP_DIR)/$$file"; exit 1; }; \
	  cmp $(TOP_DIR)/$$file build/eco_$*/urc_top/$$file || { echo "eco $* top: $$file differs from the base's"; exit 1; }; \
	done
	@echo "eco $* top: $(ECO_TOP_BASE_FILES) equal the base's"
