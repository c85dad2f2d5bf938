# Full layouts of one netlist, clock schedule and set of scripts that differ
# in placement density only, for the spread of the write path between
# layouts: make -j3 layouts, then make layout-table. Synthesis and the
# floorplan come from the flow build, so each layout starts at placement.

LAYOUT_DENSITIES ?= 0.56 0.58 0.60 0.62 0.64
LAYOUTS_BUILD ?= build/layouts
LAYOUT_BASE ?= $(FLOW_BUILD)
LAYOUT_JOBS ?= 4
LAYOUT_NAMES = $(foreach density,$(LAYOUT_DENSITIES),d$(subst .,,$(density)))

.PHONY: layouts layout-base layout-table $(addprefix layout-,$(LAYOUT_NAMES))

layouts: $(addprefix layout-,$(LAYOUT_NAMES))

layout-base:
	$(MAKE) --no-print-directory floorplan FLOW_BUILD=$(LAYOUT_BASE)

$(addprefix layout-,$(LAYOUT_NAMES)): layout-%: layout-base
	@dir=$(LAYOUTS_BUILD)/$*; density=0.$$(echo $* | sed 's/^d0*//'); \
	mkdir -p $$dir && rm -rf $$dir/synth $$dir/floorplan && cp -a $(LAYOUT_BASE)/synth $(LAYOUT_BASE)/floorplan $$dir/ && \
	$(MAKE) --no-print-directory gds FLOW_BUILD=$$dir PLACE_DENSITY=$$density > $$dir/flow.log 2>&1 || \
	    (tail -5 $$dir/flow.log; exit 1)
	@dir=$(LAYOUTS_BUILD)/$*; \
	WRITE_DEF=$$dir/route/route.def WRITE_SPEF=$$dir/eco/route_slow.spef WRITE_OUT=$$dir/write_before.txt \
	    $(REPORT_TOOL) -no_init -exit -threads 1 flow/write_path_report.tcl > $$dir/write_before.log 2>&1 && \
	WRITE_DEF=$$dir/eco/eco.def WRITE_SPEF=$$dir/eco/eco_slow.spef WRITE_OUT=$$dir/write_after.txt \
	    $(REPORT_TOOL) -no_init -exit -threads 1 flow/write_path_report.tcl > $$dir/write_after.log 2>&1 || \
	    (echo "layout $*: write path report failed"; exit 1)
	@dir=$(LAYOUTS_BUILD)/$*; \
	sed 's|build/flow/|'$$dir'/|' $(SIGNOFF_CONFIG) > $$dir/iqc.toml && \
	signoff run $$dir/iqc.toml --only slack,electrical -j $(LAYOUT_JOBS) --out $$dir/signoff > $$dir/signoff.log 2>&1; \
	grep -E "^(PASS|FAIL)|figures:" $$dir/signoff.log | sed "s|^|layout $*: |"

layout-table:
	$(PYTHON) flow/layout_table.py $(addprefix $(LAYOUTS_BUILD)/,$(LAYOUT_NAMES))
