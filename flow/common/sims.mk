SIMS_DIR := build/sims
SIMS_THREADS ?= 4
PYTHON ?= python3

# the sign-off run's netlists; the top's chains continue through the partition's module
PART_FINAL_NETLIST ?= build/signoff/urc_part/layout/final.v
TOP_FINAL_NETLIST ?= build/signoff/urc_top/layout/final.v
PART_SCAN_SOURCE ?= --netlist $(PART_FINAL_NETLIST)
TOP_SCAN_SOURCE ?= --netlist $(TOP_FINAL_NETLIST) --netlist $(PART_FINAL_NETLIST)

# the top shifts in Verilator by default, because Icarus is far too slow over eight partitions
TOP_SCAN_SIMULATOR ?= verilator

.PHONY: part-scan-shift top-scan-shift part-four-state top-four-state cell-models

part-scan-shift:
	$(PYTHON) scripts/scan_shift.py --top urc_part $(PART_SCAN_SOURCE) --liberty $(SLOW_LIBS) \
	  --out $(SIMS_DIR)/part_scan_shift

top-scan-shift:
	$(PYTHON) scripts/scan_shift.py --top urc_top $(TOP_SCAN_SOURCE) --liberty $(SLOW_LIBS) \
	  --simulator $(TOP_SCAN_SIMULATOR) --threads $(SIMS_THREADS) --out $(SIMS_DIR)/top_scan_shift

part-four-state:
	$(PYTHON) scripts/four_state.py --top urc_part --out $(SIMS_DIR)/part_four_state

top-four-state:
	$(PYTHON) scripts/four_state.py --top urc_top --out $(SIMS_DIR)/top_four_state

cell-models:
	$(PYTHON) scripts/sims/cell_models.py --out tb/cells/asap7_cells.sv $(SLOW_LIBS)

# flat timing across the hierarchy, one session for each mode and corner
FLAT_DIR ?= build/flat_timing
FLAT_THREADS ?= 2
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_TOP_NETLIST ?= build/urc_top/6_final.v
FLAT_TOP_SPEF ?= build/urc_top/views/urc_top.spef
FLAT_PART_NETLIST ?= build/urc_part/views/urc_part.v
FLAT_PART_SPEF ?= build/urc_part/views/urc_part.spef
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))

# the levels' sign-off reports
TOP_REPORT ?= build/signoff/urc_top/report.json
PART_REPORT ?= build/signoff/urc_part/report.json

.PHONY: flat-timing $(FLAT_SESSIONS) ir-split

flat-timing: $(FLAT_SESSIONS)

# Fill and taps have no Liberty cell and no signal pin. Left in, they would make millions of black boxes
# over the eight copies, so they are dropped ahead of the link.
PHYSICAL_ONLY := '^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$$'
$(FLAT_DIR)/urc_top.v: $(FLAT_TOP_NETLIST)
	@mkdir -p $(FLAT_DIR)
	grep -v -E $(PHYSICAL_ONLY) $< > $@
$(FLAT_DIR)/urc_part.v: $(FLAT_PART_NETLIST)
	@mkdir -p $(FLAT_DIR)
	grep -v -E $(PHYSICAL_ONLY) $< > $@

# a session passes on its exit status and its own pass line
$(FLAT_SESSIONS): flat-timing-%: $(FLAT_DIR)/urc_top.v $(FLAT_DIR)/urc_part.v
	@FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) FLAT_OUT=$(FLAT_DIR)/$* \
	  FLAT_SDC=constraints/urc_top_$(word 1,$(subst -, ,$*)).sdc \
	  FLAT_TOP_NETLIST=$(FLAT_DIR)/urc_top.v FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_PART_NETLIST=$(FLAT_DIR)/urc_part.v FLAT_PART_SPEF=$(FLAT_PART_SPEF) \
	  FLAT_SIGNOFF_TOP=$(TOP_REPORT) FLAT_SIGNOFF_PART=$(PART_REPORT) \
	  sta -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1; \
	status=$$?; \
	grep -h -e "^FLAT" -e "sign-off" -e "^Error" $(FLAT_DIR)/$*.log; \
	grep -q "^FLAT TIMING" $(FLAT_DIR)/$*.log || echo "FLAT TIMING FAIL $*: no result in $(FLAT_DIR)/$*.log"; \
	test $$status -eq 0 && grep -q "^FLAT TIMING PASS" $(FLAT_DIR)/$*.log

# clock arrival of the top's register groups, one session a corner
CLOCK_GROUPS_DIR ?= build/clock_groups
CLOCK_GROUPS_VIEWS ?= build/urc_top
.PHONY: clock-groups
clock-groups: $(FLAT_DIR)/urc_top.v
	@mkdir -p $(CLOCK_GROUPS_DIR)
	@for corner in slow fast; do \
	  CLOCK_GROUPS_CORNER=$$corner CLOCK_GROUPS_OUT=$(CLOCK_GROUPS_DIR)/$$corner.rpt CLOCK_GROUPS_VIEWS=$(CLOCK_GROUPS_VIEWS) \
	    FLAT_TOP_NETLIST=$(FLAT_DIR)/urc_top.v FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SDC=constraints/urc_top_func.sdc \
	    sta -no_splash -threads $(FLAT_THREADS) -exit scripts/clock_groups.tcl > $(CLOCK_GROUPS_DIR)/$$corner.log 2>&1; \
	  status=$$?; \
	  grep -h -e "^CLOCK GROUPS" -e "^Error" $(CLOCK_GROUPS_DIR)/$$corner.log; \
	  grep -q "^CLOCK GROUPS $$corner:" $(CLOCK_GROUPS_DIR)/$$corner.log || { echo "CLOCK GROUPS FAIL $$corner: no result"; exit 1; }; \
	  test $$status -eq 0 || exit 1; \
	done

# static IR drop of both levels against the split of the limit
ir-split:
	$(PYTHON) scripts/check_ir_split.py --part $(PART_REPORT) --top $(TOP_REPORT)
