# Release 1.2: the metal-only ECO on release 1.1's final layout. The base is
# the flow's own database of 1.1, rebuilt from the frozen RTL and scripts;
# the ECO stage edits connections and routes the touched nets again, and the
# GDS and hand-off views are written again from its result.

ECO_BASE = $(ECO_DIR)/eco.odb
ECO_LAYOUT_DIR = $(ECO_BUILD)/layout
ECO_FINAL_DIR = $(ECO_BUILD)/final
ECO_VIEWS_DIR = $(ECO_BUILD)/views
ECO_SYNTH_DIR = $(ECO_BUILD)/flow/synth
ECO_GRID_SCRIPT ?= eco/grid_em.tcl
ECO_GRID_INPUT = $(wildcard $(ECO_GRID_SCRIPT))

.PHONY: eco-synth eco-layout eco-gds eco-views eco12

# Synthesis of the 1.2 RTL, which sign-off's equivalence check compares the
# ECO's netlist with
eco-synth: eco-rtl
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_BUILD)/flow RTL_FILES="$(ECO_RTL_FILES)"

eco-layout: gds eco-rtl
	$(STAGE) --stage eco12 --dir $(ECO_LAYOUT_DIR) \
	    --inputs $(ECO_BASE) $(FLOW_SDC) $(LAYOUT_COMMON) eco/metal_eco.tcl $(ECO_GRID_INPUT) \
	    --outputs $(ECO_LAYOUT_DIR)/eco12.odb $(ECO_LAYOUT_DIR)/eco12.def $(ECO_LAYOUT_DIR)/eco12.v \
	    --setting "threads=$(FLOW_THREADS)" --setting "tool=$$($(LAYOUT_TOOL) -version)" \
	    --command "$(LAYOUT_HOOKS) ECO_IN=$(ECO_BASE) ECO_OUT=$(ECO_LAYOUT_DIR) ECO_SDC=$(FLOW_SDC) ECO_GRID_SCRIPT=$(ECO_GRID_INPUT) \
	     $(LAYOUT_TOOL) -threads $(FLOW_THREADS) -exit eco/metal_eco.tcl"

eco-gds: eco-layout
	$(STAGE) --stage gds --dir $(ECO_FINAL_DIR) \
	    --inputs $(ECO_LAYOUT_DIR)/eco12.def $(ECO_LAYOUT_DIR)/eco12.v flow/gds.py $(GDS_LEFS) $(GDS_CELLS) \
	    --outputs $(ECO_FINAL_DIR)/final.def $(ECO_FINAL_DIR)/final.v $(ECO_FINAL_DIR)/final.gds \
	    --command "cp $(ECO_LAYOUT_DIR)/eco12.def $(ECO_FINAL_DIR)/final.def && cp $(ECO_LAYOUT_DIR)/eco12.v $(ECO_FINAL_DIR)/final.v && \
	     klayout -zz -rd in_def=$(ECO_FINAL_DIR)/final.def -rd out_gds=$(ECO_FINAL_DIR)/final.gds \
	     -rd platform=$(PLATFORM_DIR) -rd lefs='$(GDS_LEFS)' -rd gds_files='$(GDS_CELLS)' -r flow/gds.py"

eco-views: eco-gds
	$(MAKE) --no-print-directory views-files FINAL_DIR=$(ECO_FINAL_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR)

# Everything of release 1.2 that sign-off reads
eco12: eco-views eco-synth
