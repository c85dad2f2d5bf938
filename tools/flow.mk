# Implementation stages. Each stage runs when the content of its inputs, its
# scripts or its settings has changed, and saves a database; laypnr passes
# layouts between its own stages as its database and to openroad as DEF.

FLOW_BUILD ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FLOW_SDC ?= constraints/iqc.sdc
FLOW_THREADS ?= 4
# Placement density of a layout variant; empty keeps the settings' value
PLACE_DENSITY ?=
PYTHON ?= python3

SYNTH_TOOL = gatesyn
LAYOUT_TOOL = laypnr
PICTURE_TOOL = openroad
REPORT_TOOL = openroad
STAGE = $(PYTHON) tools/run_stage.py --root $(FLOW_BUILD)

SYNTH_DIR = $(FLOW_BUILD)/synth
FLOORPLAN_DIR = $(FLOW_BUILD)/floorplan
PLACE_DIR = $(FLOW_BUILD)/place
CTS_DIR = $(FLOW_BUILD)/cts
ROUTE_DIR = $(FLOW_BUILD)/route
ECO_DIR = $(FLOW_BUILD)/eco
FINAL_DIR = $(FLOW_BUILD)/final

LAYOUT_COMMON = flow/settings.tcl flow/load.tcl tools/layout_hooks.tcl
LAYOUT_HOOKS = FLOW_HOOKS=tools/layout_hooks.tcl
FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/pins.tcl flow/scan_insert.tcl flow/pdn.tcl
PLACE_SCRIPTS = flow/place.tcl flow/write_path.tcl flow/macro_registers.tcl flow/scan_stitch.tcl flow/spares.tcl flow/report.tcl flow/setup_ends.tcl flow/ir_estimate.tcl flow/congestion.tcl
CTS_SCRIPTS = flow/cts.tcl flow/write_path.tcl flow/report.tcl flow/setup_ends.tcl flow/ir_estimate.tcl
ROUTE_SCRIPTS = flow/route.tcl flow/clock_report.tcl flow/setup_ends.tcl

.PHONY: synth floorplan place cts route eco gds views check-views check-views-fault check-floorplan check-floorplan-fault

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
	    --setting "threads=$(FLOW_THREADS)" --setting "tool=$$($(LAYOUT_TOOL) -version)" --setting "density=$(PLACE_DENSITY)" \
	    --command "$(LAYOUT_HOOKS) FLOW_IN=$(FLOORPLAN_DIR) FLOW_OUT=$(PLACE_DIR) FLOW_SDC=$(FLOW_SDC) FLOW_STAGE=place FLOW_PLACE_DENSITY=$(PLACE_DENSITY) \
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

# ECO round on the routed database: repairs what the extracted wires still
# miss, and leaves the layout unchanged when nothing misses
eco: route
	$(STAGE) --stage eco --dir $(ECO_DIR) \
	    --inputs $(ROUTE_DIR)/route.odb $(FLOW_SDC) $(LAYOUT_COMMON) flow/eco.tcl flow/rc_rules.tcl flow/setup_ends.tcl /opt/signoff/sdc.tcl \
	    --outputs $(ECO_DIR)/eco.odb $(ECO_DIR)/eco.def $(ECO_DIR)/eco.v \
	    --setting "threads=$(FLOW_THREADS)" --setting "tool=$$($(LAYOUT_TOOL) -version)" \
	    --command "$(LAYOUT_HOOKS) FLOW_IN=$(ROUTE_DIR) FLOW_OUT=$(ECO_DIR) FLOW_SDC=$(FLOW_SDC) \
	     $(LAYOUT_TOOL) -threads $(FLOW_THREADS) -exit flow/eco.tcl"

gds: eco
	$(STAGE) --stage gds --dir $(FINAL_DIR) \
	    --inputs $(ECO_DIR)/eco.def $(ECO_DIR)/eco.v flow/gds.py $(GDS_LEFS) $(GDS_CELLS) \
	    --outputs $(FINAL_DIR)/final.def $(FINAL_DIR)/final.v $(FINAL_DIR)/final.gds \
	    --command "cp $(ECO_DIR)/eco.def $(FINAL_DIR)/final.def && cp $(ECO_DIR)/eco.v $(FINAL_DIR)/final.v && \
	     klayout -zz -rd in_def=$(FINAL_DIR)/final.def -rd out_gds=$(FINAL_DIR)/final.gds \
	     -rd platform=$(PLATFORM_DIR) -rd lefs='$(GDS_LEFS)' -rd gds_files='$(GDS_CELLS)' -r flow/gds.py"

# Hand-off views from the final layout, one laypnr session a part: the
# abstract with both corners' parasitics, each corner's timing model with only
# that corner's libraries loaded and its delay arcs scaled by the derates
# (flow/derate_model.py, since laypnr's writer derates only the check arcs),
# and each mode's constraints
VIEWS_DIR = $(FLOW_BUILD)/views
VIEWS_SCRIPTS = flow/settings.tcl flow/views.tcl flow/rc_rules.tcl flow/derate_model.py
VIEWS_LAYOUT = $(FINAL_DIR)/final.def $(GDS_LEFS)
VIEWS_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
VIEWS_RUN = VIEWS_DEF=$(FINAL_DIR)/final.def VIEWS_OUT=$(VIEWS_DIR) VIEWS_SDC=$(FLOW_SDC) \
    $(LAYOUT_TOOL) -threads $(FLOW_THREADS) -exit flow/views.tcl
VIEWS_SETTINGS = --setting "threads=$(FLOW_THREADS)" --setting "tool=$$($(LAYOUT_TOOL) -version)"

# The reports beside the views: the tap loop's setup slack at the slow corner
# and the clock insertion delay at each corner. A report that ends in FAIL
# still completes the views; make signoff judges it.
VIEWS_REPORT_INPUTS = $(VIEWS_LAYOUT) flow/settings.tcl $(FLOW_SDC) /opt/signoff/sdc.tcl
VIEWS_REPORT_SETTINGS = --setting "tool=$$($(REPORT_TOOL) -version)"
VIEWS_REPORT_RUN = $(REPORT_TOOL) -no_init -exit -threads 1

views: gds
	$(MAKE) --no-print-directory views-files

# The views of whatever layout FINAL_DIR holds; the release 1.2 ECO calls it
# with its own folders
.PHONY: views-files
views-files:
	$(STAGE) --stage views_files --dir $(VIEWS_DIR) \
	    --inputs $(FINAL_DIR)/final.gds $(FINAL_DIR)/final.v flow/view_files.py \
	    --outputs $(VIEWS_DIR)/$(VIEW_CELL).gds $(VIEWS_DIR)/$(VIEW_CELL).v \
	    --command "$(PYTHON) flow/view_files.py --cell $(VIEW_CELL) $(FINAL_DIR)/final.gds $(FINAL_DIR)/final.v \
	     $(VIEWS_DIR)/$(VIEW_CELL).gds $(VIEWS_DIR)/$(VIEW_CELL).v"
	$(STAGE) --stage views_layout --dir $(VIEWS_DIR) \
	    --inputs $(VIEWS_LAYOUT) $(VIEWS_SCRIPTS) $(VIEWS_RCX_RULES) \
	    --outputs $(VIEWS_DIR)/$(VIEW_CELL).lef $(VIEWS_DIR)/$(VIEW_CELL)_slow.spef $(VIEWS_DIR)/$(VIEW_CELL)_fast.spef $(VIEWS_SETTINGS) \
	    --command "VIEWS_PART=layout $(VIEWS_RUN)"
	for corner in slow fast; do \
	    $(STAGE) --stage views_$$corner --dir $(VIEWS_DIR) \
	        --inputs $(VIEWS_LAYOUT) $(VIEWS_SCRIPTS) $(VIEWS_DIR)/$(VIEW_CELL)_$$corner.spef $(FLOW_SDC) /opt/signoff/sdc.tcl \
	        --outputs $(VIEWS_DIR)/$(VIEW_CELL)_$$corner.lib $(VIEWS_SETTINGS) \
	        --command "VIEWS_PART=$$corner $(VIEWS_RUN)" || exit 1; \
	done
	for mode in func shift; do \
	    $(STAGE) --stage views_$$mode --dir $(VIEWS_DIR) \
	        --inputs $(VIEWS_LAYOUT) $(VIEWS_SCRIPTS) $(VIEWS_DIR)/$(VIEW_CELL)_slow.spef $(FLOW_SDC) /opt/signoff/sdc.tcl \
	        --outputs $(VIEWS_DIR)/$(VIEW_CELL)_$$mode.sdc $(VIEWS_SETTINGS) \
	        --command "VIEWS_PART=$$mode $(VIEWS_RUN)" || exit 1; \
	done
	$(STAGE) --stage views_loop_slack --dir $(VIEWS_DIR) \
	    --inputs $(VIEWS_REPORT_INPUTS) $(VIEWS_DIR)/$(VIEW_CELL)_slow.spef checks/loop_slack.tcl \
	    --outputs $(VIEWS_DIR)/loop_slack.rpt $(VIEWS_REPORT_SETTINGS) \
	    --command "rm -f $(VIEWS_DIR)/loop_slack.rpt; \
	     CHECK_DEF=$(FINAL_DIR)/final.def CHECK_SPEF=$(VIEWS_DIR)/$(VIEW_CELL)_slow.spef CHECK_REPORT=$(VIEWS_DIR)/loop_slack.rpt \
	     $(VIEWS_REPORT_RUN) checks/loop_slack.tcl; tail -1 $(VIEWS_DIR)/loop_slack.rpt | grep -qE '^loop_slack: (PASS|FAIL)$$'"
	for corner in slow fast; do \
	    report=$(VIEWS_DIR)/insertion_delay_$$corner.rpt; \
	    $(STAGE) --stage views_insertion_$$corner --dir $(VIEWS_DIR) \
	        --inputs $(VIEWS_REPORT_INPUTS) $(VIEWS_DIR)/$(VIEW_CELL)_$$corner.spef checks/insertion_delay.tcl \
	        --outputs $$report $(VIEWS_REPORT_SETTINGS) \
	        --command "rm -f $$report; \
	         CHECK_DEF=$(FINAL_DIR)/final.def CHECK_CORNER=$$corner CHECK_SPEF=$(VIEWS_DIR)/$(VIEW_CELL)_$$corner.spef CHECK_REPORT=$$report \
	         $(VIEWS_REPORT_RUN) checks/insertion_delay.tcl; tail -1 $$report | grep -qE '^insertion_delay: (PASS|FAIL) '" || exit 1; \
	done
	@tail -qn1 $(VIEWS_DIR)/loop_slack.rpt $(VIEWS_DIR)/insertion_delay_slow.rpt $(VIEWS_DIR)/insertion_delay_fast.rpt

# Reads the views back. First every view must carry the view cell's name, the
# abstract the final die and the GDS and netlist the final layout's. For each
# corner the netlist is then timed with that corner's parasitics, the
# abstract, the model and the netlist's ports are read together, the pins are
# held to the floorplan's edges and the model's port slacks to the netlist's.
# Each mode's constraints are read on their own. Every part runs, and the
# target fails if any part fails.
CHECK_VIEWS_RUN = CHECK_VIEWS=$(VIEWS_DIR) $(REPORT_TOOL) -no_init -exit -threads 1
CHECK_IDENTITY_RUN = $(PYTHON) checks/views_identity.py --cell $(VIEW_CELL) --views $(VIEWS_DIR) \
    --def $(FINAL_DIR)/final.def --gds $(FINAL_DIR)/final.gds --netlist $(FINAL_DIR)/final.v
check-views:
	@status=0; \
	$(CHECK_IDENTITY_RUN) > $(VIEWS_DIR)/check_views_identity.log 2>&1 || status=1; \
	grep -E "^check_views|Error|Traceback" $(VIEWS_DIR)/check_views_identity.log; \
	for corner in slow fast; do \
	    rm -f $(VIEWS_DIR)/check_views_$${corner}_netlist.txt; \
	    CHECK_CORNER=$$corner $(CHECK_VIEWS_RUN) checks/views_netlist.tcl > $(VIEWS_DIR)/check_views_$${corner}_netlist.log 2>&1 \
	        || status=1; \
	    grep -E "^check_views|Error|ERROR" $(VIEWS_DIR)/check_views_$${corner}_netlist.log; \
	    test -f $(VIEWS_DIR)/check_views_$${corner}_netlist.txt || continue; \
	    CHECK_CORNER=$$corner $(CHECK_VIEWS_RUN) checks/views.tcl > $(VIEWS_DIR)/check_views_$$corner.log 2>&1 || status=1; \
	    grep -E "^check_views|Error|ERROR" $(VIEWS_DIR)/check_views_$$corner.log; \
	done; \
	for mode in func shift; do \
	    CHECK_MODE=$$mode $(CHECK_VIEWS_RUN) checks/views_sdc.tcl > $(VIEWS_DIR)/check_views_$$mode.log 2>&1 || status=1; \
	    grep -E "^check_views|Error|ERROR" $(VIEWS_DIR)/check_views_$$mode.log; \
	done; \
	if [ $$status -eq 0 ]; then echo "check_views: PASS"; else echo "check_views: FAIL"; fi; \
	exit $$status

# The views check must fail on a slow model whose clock-to-output of fft_i[0]
# is 0.2 ns shorter, on a fast model whose fft_q[0] is left as the writer gave
# it, without the derate in its delay arcs, and on an abstract whose pin
# dec_i[0] lies on the east edge. Its identity part must fail on an abstract
# that still names the cell iqc, as release 2.1's does, on the final GDS
# handed off without the new name, and on a GDS that has lost one shape of
# its top cell. The script that scales the delay arcs must fail on a table
# with one value missing.
VIEWS_FAULTS = $(VIEWS_DIR)/faults
check-views-fault:
	mkdir -p $(VIEWS_FAULTS)
	awk '/^    pin\("fft_i\[0\]"\)/ {pin = 1} \
	    pin && /cell_(rise|fall)\(/ {table = 1} \
	    table {line = $$0; out = ""; \
	        while (match(line, /[0-9]+\.[0-9]+/)) {out = out substr(line, 1, RSTART - 1) (substr(line, RSTART, RLENGTH) - 0.2); line = substr(line, RSTART + RLENGTH)} \
	        $$0 = out line} \
	    table && /}/ {table = 0} \
	    pin && /^    }$$/ {pin = 0} {print}' $(VIEWS_DIR)/$(VIEW_CELL)_slow.lib > $(VIEWS_FAULTS)/fast_output.lib
	! cmp -s $(VIEWS_DIR)/$(VIEW_CELL)_slow.lib $(VIEWS_FAULTS)/fast_output.lib
	awk 'FNR == NR {if ($$0 == "    pin(\"fft_q[0]\") {") keep = 1; if (keep) raw = raw $$0 "\n"; if (keep && $$0 == "    }") keep = 0; next} \
	    $$0 == "    pin(\"fft_q[0]\") {" {skip = 1; printf "%s", raw} \
	    !skip {print} \
	    skip && $$0 == "    }" {skip = 0}' $(VIEWS_DIR)/model_fast.lib $(VIEWS_DIR)/$(VIEW_CELL)_fast.lib > $(VIEWS_FAULTS)/plain_output.lib
	! cmp -s $(VIEWS_DIR)/$(VIEW_CELL)_fast.lib $(VIEWS_FAULTS)/plain_output.lib
	awk '/^  SIZE / {width = $$2} /^  PIN dec_i\[0\]$$/ {pin = 1} \
	    pin && /^ *RECT / {left = $$2; right = $$4; $$2 = width - right; $$4 = width - left} \
	    /^  END dec_i\[0\]$$/ {pin = 0} {print}' $(VIEWS_DIR)/$(VIEW_CELL).lef > $(VIEWS_FAULTS)/moved_pin.lef
	! cmp -s $(VIEWS_DIR)/$(VIEW_CELL).lef $(VIEWS_FAULTS)/moved_pin.lef
	sed -e 's/^MACRO $(VIEW_CELL)$$/MACRO iqc/' -e 's/^  FOREIGN $(VIEW_CELL) /  FOREIGN iqc /' -e 's/^END $(VIEW_CELL)$$/END iqc/' \
	    $(VIEWS_DIR)/$(VIEW_CELL).lef > $(VIEWS_FAULTS)/old_name.lef
	! cmp -s $(VIEWS_DIR)/$(VIEW_CELL).lef $(VIEWS_FAULTS)/old_name.lef
	$(PYTHON) -c 'import sys, klayout.db as kdb; layout = kdb.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); \
	    shapes = next(top.shapes(layer) for layer in layout.layer_indexes() if not top.shapes(layer).is_empty()); \
	    shapes.erase(next(shapes.each())); layout.write(sys.argv[2])' \
	    $(VIEWS_DIR)/$(VIEW_CELL).gds $(VIEWS_FAULTS)/lost_shape.gds
	awk '/timing_type : rising_edge/ {arc = 1} \
	    arc && !done && /values\(/ {sub(/[-0-9.]+,/, ""); done = 1} {print}' $(VIEWS_DIR)/model_slow.lib > $(VIEWS_FAULTS)/short_table.lib
	! cmp -s $(VIEWS_DIR)/model_slow.lib $(VIEWS_FAULTS)/short_table.lib
	for corner in slow fast; do \
	    CHECK_CORNER=$$corner $(CHECK_VIEWS_RUN) checks/views_netlist.tcl > $(VIEWS_FAULTS)/netlist_$$corner.log 2>&1 || exit 1; \
	done
	@status=0; \
	for fault in fast_output plain_output moved_pin; do \
	    case $$fault in \
	        fast_output) file="CHECK_LIB=$(VIEWS_FAULTS)/fast_output.lib"; corner=slow; expect="FAIL fft_i\[0\] " ;; \
	        plain_output) file="CHECK_LIB=$(VIEWS_FAULTS)/plain_output.lib"; corner=fast; expect="FAIL fft_q\[0\] early delay" ;; \
	        moved_pin) file="CHECK_LEF=$(VIEWS_FAULTS)/moved_pin.lef"; corner=slow; expect="FAIL pin dec_i\[0\] " ;; \
	    esac; \
	    if env $$file CHECK_CORNER=$$corner $(CHECK_VIEWS_RUN) checks/views.tcl > $(VIEWS_FAULTS)/$$fault.log 2>&1; \
	    then echo "check_views passed the fault $$fault"; status=1; \
	    elif ! grep -q "$$expect" $(VIEWS_FAULTS)/$$fault.log; \
	    then echo "check_views failed on the fault $$fault, but not at it:"; tail -5 $(VIEWS_FAULTS)/$$fault.log; status=1; \
	    else echo "check_views failed on the fault $$fault:"; grep "FAIL" $(VIEWS_FAULTS)/$$fault.log | head -4; fi; \
	done; \
	for fault in old_name unrenamed_gds lost_shape; do \
	    case $$fault in \
	        old_name) file="--lef $(VIEWS_FAULTS)/old_name.lef"; expect="FAIL lef MACRO \['iqc'\]" ;; \
	        unrenamed_gds) file="--handoff-gds $(FINAL_DIR)/final.gds"; expect="FAIL gds .* has the top cells \['iqc'\]" ;; \
	        lost_shape) file="--handoff-gds $(VIEWS_FAULTS)/lost_shape.gds"; expect="FAIL gds .* differs from" ;; \
	    esac; \
	    if $(CHECK_IDENTITY_RUN) $$file > $(VIEWS_FAULTS)/$$fault.log 2>&1; \
	    then echo "check_views passed the fault $$fault"; status=1; \
	    elif ! grep -q "$$expect" $(VIEWS_FAULTS)/$$fault.log; \
	    then echo "check_views failed on the fault $$fault, but not at it:"; tail -5 $(VIEWS_FAULTS)/$$fault.log; status=1; \
	    else echo "check_views failed on the fault $$fault:"; grep "FAIL" $(VIEWS_FAULTS)/$$fault.log | head -2; fi; \
	done; \
	if $(PYTHON) flow/derate_model.py --sdc $(VIEWS_DIR)/model_slow.sdc $(VIEWS_FAULTS)/short_table.lib \
	    $(VIEWS_FAULTS)/short_table_scaled.lib > $(VIEWS_FAULTS)/short_table.log 2>&1; \
	then echo "derate_model passed the fault short_table"; status=1; \
	elif ! grep -q "FAIL .*cell_rise holds" $(VIEWS_FAULTS)/short_table.log; \
	then echo "derate_model failed on the fault short_table, but not at it:"; cat $(VIEWS_FAULTS)/short_table.log; status=1; \
	else echo "derate_model failed on the fault short_table:"; cat $(VIEWS_FAULTS)/short_table.log; fi; \
	exit $$status

check-floorplan: place
	CHECK_DEF=$(PLACE_DIR)/place.def CHECK_SIZES=$(FLOORPLAN_DIR)/floorplan_size.txt \
	    $(PICTURE_TOOL) -no_init -exit -threads 1 flow/check_floorplan.tcl > $(PLACE_DIR)/check_floorplan.log 2>&1 \
	    || (grep FAIL $(PLACE_DIR)/check_floorplan.log; exit 1)
	grep "check_floorplan:" $(PLACE_DIR)/check_floorplan.log

# The check must fail on a square die, on a die of aspect 1.41, on a
# correlation SRAM moved back to a corner of the core, on a history SRAM
# turned the wrong way, and on netlists that start outside 46.0% to 48.3% of
# the frozen core. Each fault must fail at its own line.
FLOORPLAN_FAULTS = $(PLACE_DIR)/faults
CHECK_FLOORPLAN_RUN = $(PICTURE_TOOL) -no_init -exit -threads 1 flow/check_floorplan.tcl
check-floorplan-fault: place
	mkdir -p $(FLOORPLAN_FAULTS)
	awk '/^DIEAREA / {$$8 = $$7} {print}' $(PLACE_DIR)/place.def > $(FLOORPLAN_FAULTS)/square.def
	awk '/^DIEAREA / {$$7 = sprintf("%d", $$8 * 1.41 + 0.5)} {print}' $(PLACE_DIR)/place.def > $(FLOORPLAN_FAULTS)/aspect_141.def
	awk '/^DIEAREA / {die = $$7} \
	    /^    - u_window\.g_ram\\\[3\\\]\.u_ram\.u_macro RM_IHPSG13_1P_256x48/ {$$7 = die - 10080 - 596480; $$8 = 11340} \
	    {print}' $(PLACE_DIR)/place.def > $(FLOORPLAN_FAULTS)/corner_sram.def
	awk '!done && /^    - u_logger\.g_ram.* RM_IHPSG13_1P_256x64.* FS ;$$/ {sub(/ FS ;$$/, " N ;"); done = 1} {print}' \
	    $(PLACE_DIR)/place.def > $(FLOORPLAN_FAULTS)/turned_history.def
	sed 's/^cell_area_um2 .*/cell_area_um2 720000.0/' $(FLOORPLAN_DIR)/floorplan_size.txt > $(FLOORPLAN_FAULTS)/overfull.txt
	sed 's/^cell_area_um2 .*/cell_area_um2 600000.0/' $(FLOORPLAN_DIR)/floorplan_size.txt > $(FLOORPLAN_FAULTS)/underfull.txt
	@status=0; \
	for fault in square aspect_141 corner_sram turned_history overfull underfull; do \
	    def=$(PLACE_DIR)/place.def; sizes=$(FLOORPLAN_DIR)/floorplan_size.txt; \
	    case $$fault in \
	        square) def=$(FLOORPLAN_FAULTS)/square.def; expect="FAIL die .* has the aspect 1.0000" ;; \
	        aspect_141) def=$(FLOORPLAN_FAULTS)/aspect_141.def; expect="FAIL die .* has the aspect 1.4100" ;; \
	        corner_sram) def=$(FLOORPLAN_FAULTS)/corner_sram.def; expect="FAIL write word: [1-9]" ;; \
	        turned_history) def=$(FLOORPLAN_FAULTS)/turned_history.def; expect="FAIL history SRAM 0 is R0" ;; \
	        overfull) sizes=$(FLOORPLAN_FAULTS)/overfull.txt; expect="FAIL this netlist starts at" ;; \
	        underfull) sizes=$(FLOORPLAN_FAULTS)/underfull.txt; expect="FAIL this netlist starts at" ;; \
	    esac; \
	    if cmp -s $$def $(PLACE_DIR)/place.def && cmp -s $$sizes $(FLOORPLAN_DIR)/floorplan_size.txt; then \
	        echo "check_floorplan fault $$fault: the fault was not planted"; status=1; continue; fi; \
	    if CHECK_DEF=$$def CHECK_SIZES=$$sizes $(CHECK_FLOORPLAN_RUN) > $(FLOORPLAN_FAULTS)/$$fault.log 2>&1; \
	    then echo "check_floorplan passed the fault $$fault"; status=1; \
	    elif ! grep -q "$$expect" $(FLOORPLAN_FAULTS)/$$fault.log; \
	    then echo "check_floorplan failed on the fault $$fault, but not at it:"; grep FAIL $(FLOORPLAN_FAULTS)/$$fault.log | head -5; status=1; \
	    else echo "check_floorplan failed on the fault $$fault:"; grep FAIL $(FLOORPLAN_FAULTS)/$$fault.log | head -3; fi; \
	done; \
	exit $$status

# Area by unit and kind: synthesis again with the units kept as modules, so
# that every cell belongs to one unit, then the breakdown of that netlist
AREA_DIR = $(FLOW_BUILD)/area
AREA_UNITS = iqc_ingress iqc_dc iqc_wlc iqc_nco iqc_derotator iqc_gi_corr iqc_window iqc_logger iqc_apb iqc_cdc
AREA_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
AREA_LIBS = $(AREA_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(AREA_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
	$(AREA_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: area-breakdown
area-breakdown:
	rm -rf $(AREA_DIR)
	mkdir -p $(AREA_DIR)
	SYNTH_KEEP_UNITS="$(AREA_UNITS)" $(SYNTH_TOOL) tools/synth.tcl $(AREA_DIR) $(FLOW_THREADS) $(RTL_FILES) \
	    > $(AREA_DIR)/synth.log 2>&1 || (tail -20 $(AREA_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|FLOW-046" $(AREA_DIR)/synth.log | cut -c1-300 > $(AREA_DIR)/estimate.txt
	$(PYTHON) flow/area_breakdown.py $(AREA_DIR)/iqc.v --liberty $(AREA_LIBS) \
	    --label "$$(git describe --always --dirty 2>/dev/null || echo unknown)" > $(AREA_DIR)/breakdown.txt
	cat $(AREA_DIR)/breakdown.txt $(AREA_DIR)/estimate.txt
