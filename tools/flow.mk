# Implementation stages. Each stage runs when the content of its inputs, its
# scripts or its settings has changed, and saves a database; laypnr passes
# layouts between its own stages as its database and to openroad as DEF.

FLOW_BUILD ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FLOW_SDC ?= constraints/iqc.sdc
FLOW_THREADS ?= 4
PYTHON ?= python3

SYNTH_TOOL = gatesyn
LAYOUT_TOOL = laypnr
PICTURE_TOOL = openroad
STAGE = $(PYTHON) tools/run_stage.py

SYNTH_DIR = $(FLOW_BUILD)/synth
FLOORPLAN_DIR = $(FLOW_BUILD)/floorplan
PLACE_DIR = $(FLOW_BUILD)/place
CTS_DIR = $(FLOW_BUILD)/cts
ROUTE_DIR = $(FLOW_BUILD)/route
FINAL_DIR = $(FLOW_BUILD)/final

LAYOUT_COMMON = flow/settings.tcl flow/load.tcl tools/layout_hooks.tcl
LAYOUT_HOOKS = FLOW_HOOKS=tools/layout_hooks.tcl
FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/pins.tcl flow/scan_insert.tcl flow/pdn.tcl
PLACE_SCRIPTS = flow/place.tcl flow/macro_registers.tcl flow/scan_stitch.tcl flow/report.tcl flow/ir_estimate.tcl flow/congestion.tcl
CTS_SCRIPTS = flow/cts.tcl flow/report.tcl flow/ir_estimate.tcl
ROUTE_SCRIPTS = flow/route.tcl

.PHONY: synth floorplan place cts route gds check-floorplan check-floorplan-fault

synth:
	$(STAGE) --stage synth --dir $(SYNTH_DIR) \
	    --inputs $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl /opt/signoff/sdc.tcl \
	    --outputs $(SYNTH_DIR)/iqc.v \
	    --setting "threads=$(FLOW_THREADS)" --setting "tool=$$($(SYNTH_TOOL) --version)" \
	    --command "$(SYNTH_TOOL) --run-record $(SYNTH_DIR)/record.json tools/synth.tcl $(SYNTH_DIR) $(FLOW_THREADS) $(RTL_FILES)"

floorplan: synth
	$(STAGE) --stage floorplan --dir $(FLOORPLAN_DIR) \
	    --inputs $(SYNTH_DIR)/iqc.v $(FLOW_SDC) $(LAYOUT_COMMON) $(FLOORPLAN_SCRIPTS) \
	    --outputs $(FLOORPLAN_DIR)/floorplan.odb $(FLOORPLAN_DIR)/floorplan.def \
	    --setting "threads=$(FLOW_THREADS)" --setting "tool=$$($(LAYOUT_TOOL) -version)" \
	    --command "$(LAYOUT_HOOKS) FLOW_NETLIST=$(SYNTH_DIR)/iqc.v FLOW_OUT=$(FLOORPLAN_DIR) FLOW_SDC=$(FLOW_SDC) \
	     $(LAYOUT_TOOL) -threads $(FLOW_THREADS) -exit flow/floorplan.tcl"

place: floorplan
	$(STAGE) --stage place --dir $(PLACE_DIR) \
	    --inputs $(FLOORPLAN_DIR)/floorplan.odb $(FLOW_SDC) $(LAYOUT_COMMON) $(PLACE_SCRIPTS) \
	    --outputs $(PLACE_DIR)/place.odb $(PLACE_DIR)/place.def \
	    --setting "threads=$(FLOW_THREADS)" --setting "tool=$$($(LAYOUT_TOOL) -version)" \
	    --command "$(LAYOUT_HOOKS) FLOW_IN=$(FLOORPLAN_DIR) FLOW_OUT=$(PLACE_DIR) FLOW_SDC=$(FLOW_SDC) FLOW_STAGE=place \
	     $(LAYOUT_TOOL) -threads $(FLOW_THREADS) -exit flow/place.tcl"
	$(STAGE) --stage picture --dir $(PLACE_DIR) \
	    --inputs $(PLACE_DIR)/place.def flow/image.tcl flow/settings.tcl \
	    --outputs $(PLACE_DIR)/place.png \
	    --command "QT_QPA_PLATFORM=offscreen IMAGE_GRID=0 IMAGE_DEF=$(PLACE_DIR)/place.def IMAGE_PNG=$(PLACE_DIR)/place.png \
	     $(PICTURE_TOOL) -gui -no_init -threads 1 flow/image.tcl"

cts: place
	$(STAGE) --stage cts --dir $(CTS_DIR) \
	    --inputs $(PLACE_DIR)/place.odb $(FLOW_SDC) $(LAYOUT_COMMON) $(CTS_SCRIPTS) /opt/signoff/sdc.tcl \
	    --outputs $(CTS_DIR)/cts.odb $(CTS_DIR)/cts.def \
	    --setting "threads=$(FLOW_THREADS)" --setting "tool=$$($(LAYOUT_TOOL) -version)" \
	    --command "$(LAYOUT_HOOKS) FLOW_IN=$(PLACE_DIR) FLOW_OUT=$(CTS_DIR) FLOW_SDC=$(FLOW_SDC) FLOW_STAGE=cts \
	     $(LAYOUT_TOOL) -threads $(FLOW_THREADS) -exit flow/cts.tcl"

route: cts
	$(STAGE) --stage route --dir $(ROUTE_DIR) \
	    --inputs $(CTS_DIR)/cts.odb $(FLOW_SDC) $(LAYOUT_COMMON) $(ROUTE_SCRIPTS) /opt/signoff/sdc.tcl \
	    --outputs $(ROUTE_DIR)/route.odb $(ROUTE_DIR)/route.def \
	    --setting "threads=$(FLOW_THREADS)" --setting "tool=$$($(LAYOUT_TOOL) -version)" \
	    --command "$(LAYOUT_HOOKS) FLOW_IN=$(CTS_DIR) FLOW_OUT=$(ROUTE_DIR) FLOW_SDC=$(FLOW_SDC) \
	     $(LAYOUT_TOOL) -threads $(FLOW_THREADS) -exit flow/route.tcl"

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
GDS_CELLS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
    $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds

gds: route
	$(STAGE) --stage gds --dir $(FINAL_DIR) \
	    --inputs $(ROUTE_DIR)/route.def $(ROUTE_DIR)/route.v flow/gds.py $(GDS_LEFS) $(GDS_CELLS) \
	    --outputs $(FINAL_DIR)/final.def $(FINAL_DIR)/final.v $(FINAL_DIR)/final.gds \
	    --command "cp $(ROUTE_DIR)/route.def $(FINAL_DIR)/final.def && cp $(ROUTE_DIR)/route.v $(FINAL_DIR)/final.v && \
	     klayout -zz -rd in_def=$(FINAL_DIR)/final.def -rd out_gds=$(FINAL_DIR)/final.gds \
	     -rd platform=$(PLATFORM_DIR) -rd lefs='$(GDS_LEFS)' -rd gds_files='$(GDS_CELLS)' -r flow/gds.py"

check-floorplan: place
	CHECK_DEF=$(PLACE_DIR)/place.def CHECK_SIZES=$(FLOORPLAN_DIR)/floorplan_size.txt \
	    $(PICTURE_TOOL) -no_init -exit -threads 1 flow/check_floorplan.tcl > $(PLACE_DIR)/check_floorplan.log 2>&1 \
	    || (grep FAIL $(PLACE_DIR)/check_floorplan.log; exit 1)
	grep "check_floorplan:" $(PLACE_DIR)/check_floorplan.log

# The check must fail on a layout whose west history SRAM is turned the wrong way
check-floorplan-fault: place
	sed 's/^\(    - [^ ]* RM_IHPSG13_1P_256x64[^)]*)\) W ;/\1 E ;/' $(PLACE_DIR)/place.def > $(PLACE_DIR)/fault_orient.def
	if CHECK_DEF=$(PLACE_DIR)/fault_orient.def CHECK_SIZES=$(FLOORPLAN_DIR)/floorplan_size.txt \
	    $(PICTURE_TOOL) -no_init -exit -threads 1 flow/check_floorplan.tcl > $(PLACE_DIR)/check_fault.log 2>&1; \
	    then echo "check_floorplan passed a turned SRAM"; exit 1; fi
	grep FAIL $(PLACE_DIR)/check_fault.log
