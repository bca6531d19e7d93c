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
