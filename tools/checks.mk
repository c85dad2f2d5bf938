# Own checks: scan shift and four-state runs of the netlists in poppy, the
# checks of the placed layout in openroad and the chip-level route of the
# abstract in laypnr. Each *-fault target plants a fault in a copy of the input
# and must see its check fail.

FLOW_BUILD ?= build/flow
CHECKS_BUILD ?= build/checks
POPPY ?= poppy
CHECK_TOOL ?= openroad
SCAN_NETLIST ?= $(FLOW_BUILD)/place/place.v
SCAN_CHAINS ?= $(FLOW_BUILD)/place/scan_chains.txt
FOUR_STATE_NETLIST ?= $(FLOW_BUILD)/synth/iqc.v
PLACE_DEF ?= $(FLOW_BUILD)/place/place.def
PLACE_SDC ?= constraints/iqc.sdc
PLACE_MODES ?= func shift

# Cell models: gatesyn writes them from the slow Liberty, all but the clock
# gate, whose model is written by hand. The kit's own cell models do not parse.
CHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_CELL_LIB = $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CHECK_SRAM_MODELS = $(addprefix $(CHECK_KIT)/sg13g2_sram/verilog/, \
	RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	RM_IHPSG13_1P_256x64_c2_bm_bist.v)
CHECK_MODELS = $(CHECKS_BUILD)/cells.v checks/clock_gate_cell.v $(CHECK_SRAM_MODELS)
CHECK_SIM = $(POPPY) sim --threads 2 --build-threads 2 -nospecify --timescale 1ns/1ps --seed 1 --cache $(CHECKS_BUILD)/cache

# Every scan flop must be on a chain, and each chain must shift with the
# length that the stitching reported
SCAN_LENGTHS = $$(awk 'NR > 1 {printf "+chain%d_length=%d ", $$1, $$3}' $(SCAN_CHAINS))

.PHONY: check-scan-shift check-scan-shift-fault check-four-state check-four-state-fault \
	check-place check-place-faults check-insertion-delay chip-route chip-route-fault check-clock-balance check-clock-balance-fault

$(CHECKS_BUILD)/cells.v: $(CHECK_CELL_LIB)
	mkdir -p $(CHECKS_BUILD)
	gatesyn models --lib $(CHECK_CELL_LIB) -o $@ > $(CHECKS_BUILD)/models.log 2>&1 \
	    || (cat $(CHECKS_BUILD)/models.log; exit 1)

check-scan-shift: $(CHECKS_BUILD)/cells.v
	@flops=$$(grep -cE '^\s*sg13g2_sdf' $(SCAN_NETLIST)); \
	chained=$$(awk 'NR > 1 {sum += $$3} END {print sum + 0}' $(SCAN_CHAINS)); \
	echo "scan_shift: $$flops scan flops in $(SCAN_NETLIST), $$chained on the chains"; \
	test "$$flops" -gt 0 -a "$$flops" -eq "$$chained"
	$(CHECK_SIM) --top iqc_scan_shift_tb $(CHECK_MODELS) $(SCAN_NETLIST) checks/scan_shift.sv \
	    $(SCAN_LENGTHS) > $(CHECKS_BUILD)/scan_shift.log 2>&1 \
	    || (grep -v "timing check" $(CHECKS_BUILD)/scan_shift.log | tail -20; exit 1)
	grep "^chain\|^scan_shift" $(CHECKS_BUILD)/scan_shift.log

# One scan input of the bus chain tied low breaks that chain
check-scan-shift-fault: $(CHECKS_BUILD)/cells.v
	awk 'done != 1 && /\.SCD\(/ && !/scan_in/ {sub(/\.SCD\([^)]*\)/, ".SCD(1'"'"'b0)"); done = 1} {print}' \
	    $(SCAN_NETLIST) > $(CHECKS_BUILD)/broken_chain.v
	! cmp -s $(SCAN_NETLIST) $(CHECKS_BUILD)/broken_chain.v
	if $(CHECK_SIM) --top iqc_scan_shift_tb $(CHECK_MODELS) $(CHECKS_BUILD)/broken_chain.v checks/scan_shift.sv \
	    $(SCAN_LENGTHS) > $(CHECKS_BUILD)/scan_shift_fault.log 2>&1; \
	    then echo "scan_shift passed a broken chain"; exit 1; fi
	grep "chains failed" $(CHECKS_BUILD)/scan_shift_fault.log

check-four-state: $(CHECKS_BUILD)/cells.v
	$(CHECK_SIM) --top iqc_four_state_tb $(CHECK_MODELS) $(FOUR_STATE_NETLIST) checks/four_state.sv \
	    > $(CHECKS_BUILD)/four_state.log 2>&1 \
	    || (grep -v "timing check" $(CHECKS_BUILD)/four_state.log | tail -20; exit 1)
	grep "^four_state" $(CHECKS_BUILD)/four_state.log

# rst_n left undriven inside the netlist
check-four-state-fault: $(CHECKS_BUILD)/cells.v
	sed 's/(rst_n)/(rst_n_open)/g' $(FOUR_STATE_NETLIST) > $(CHECKS_BUILD)/open_reset.v
	! cmp -s $(FOUR_STATE_NETLIST) $(CHECKS_BUILD)/open_reset.v
	if $(CHECK_SIM) --top iqc_four_state_tb $(CHECK_MODELS) $(CHECKS_BUILD)/open_reset.v checks/four_state.sv \
	    > $(CHECKS_BUILD)/four_state_fault.log 2>&1; \
	    then echo "four_state passed a netlist with an open reset"; exit 1; fi
	grep "four_state:" $(CHECKS_BUILD)/four_state_fault.log

# The layout checks run once, with the first mode
check-place:
	@mkdir -p $(CHECKS_BUILD)
	@layout=1; status=0; \
	for mode in $(PLACE_MODES); do \
	    CHECK_DEF=$(PLACE_DEF) CHECK_SDC=$(PLACE_SDC) CHECK_MODE=$$mode CHECK_LAYOUT=$$layout \
	        $(CHECK_TOOL) -no_init -exit -threads 1 flow/check_place.tcl > $(CHECKS_BUILD)/check_place_$$mode.log 2>&1 \
	        || status=1; \
	    grep -E "^(ok|FAIL) |^check_place:|^Warning: There|^  " $(CHECKS_BUILD)/check_place_$$mode.log; \
	    layout=0; \
	done; \
	exit $$status

# Four faults, each of which must fail: a name that matches nothing, outputs
# without a delay, an SRAM supply pin off the grid, and two SRAMs on one spot
PLACE_FAULTS = unmatched unconstrained supply macro
check-place-faults:
	mkdir -p $(CHECKS_BUILD)/faults
	cp $(PLACE_SDC) $(CHECKS_BUILD)/faults/unmatched.sdc
	echo 'set_false_path -hold -from [get_ports dec_valid_missing]' >> $(CHECKS_BUILD)/faults/unmatched.sdc
	grep -v 'fft_outputs$$' $(PLACE_SDC) > $(CHECKS_BUILD)/faults/unconstrained.sdc
	sed 's/ ( \* VDDARRAY! )//' $(PLACE_DEF) > $(CHECKS_BUILD)/faults/supply.def
	awk '/^    - u_window.g_ram\\\[0\\\].u_ram.u_macro / {match($$0, /\( [0-9]+ [0-9]+ \)/); spot = substr($$0, RSTART, RLENGTH)} \
	    /^    - u_window.g_ram\\\[1\\\].u_ram.u_macro / {sub(/\( [0-9]+ [0-9]+ \)/, spot)} {print}' \
	    $(PLACE_DEF) > $(CHECKS_BUILD)/faults/macro.def
	@status=0; \
	for fault in $(PLACE_FAULTS); do \
	    def=$(PLACE_DEF); sdc=$(PLACE_SDC); layout=0; \
	    case $$fault in \
	        unmatched|unconstrained) sdc=$(CHECKS_BUILD)/faults/$$fault.sdc ;; \
	        *) def=$(CHECKS_BUILD)/faults/$$fault.def; layout=1 ;; \
	    esac; \
	    if CHECK_DEF=$$def CHECK_SDC=$$sdc CHECK_LAYOUT=$$layout \
	        $(CHECK_TOOL) -no_init -exit -threads 1 flow/check_place.tcl > $(CHECKS_BUILD)/faults/$$fault.log 2>&1; \
	    then echo "check_place passed the fault $$fault"; status=1; \
	    else echo "check_place failed on the fault $$fault:"; grep "^FAIL" $(CHECKS_BUILD)/faults/$$fault.log | head -3; fi; \
	done; \
	exit $$status

# Clock insertion delay on the final layout at both corners, each in a session
# of its own with that corner's parasitics from the views
check-insertion-delay:
	@mkdir -p $(CHECKS_BUILD)
	@status=0; \
	for corner in slow fast; do \
	    CHECK_DEF=$(FINAL_DIR)/final.def CHECK_CORNER=$$corner CHECK_SPEF=$(VIEWS_DIR)/$(VIEW_CELL)_$$corner.spef \
	        $(CHECK_TOOL) -no_init -exit -threads 1 checks/insertion_delay.tcl > $(CHECKS_BUILD)/insertion_delay_$$corner.log 2>&1 \
	        || status=1; \
	    grep -E "^insertion_delay:|Error" $(CHECKS_BUILD)/insertion_delay_$$corner.log; \
	done; \
	if [ $$status -eq 0 ]; then echo "insertion_delay: PASS at both corners"; else echo "insertion_delay: FAIL"; fi; \
	exit $$status

# Chip-level route of the abstract in laypnr: a test top with the macro and a
# pin for each of its signal pins, routed and checked by checks/chip_route.tcl.
# CHIP_ROUTE_LEF may name any release's abstract.
CHIP_ROUTE_LEF ?= $(VIEWS_DIR)/$(VIEW_CELL).lef
CHIP_ROUTE_BUILD ?= $(CHECKS_BUILD)/chip_route
CHIP_ROUTE_TOOL ?= $(LAYOUT_TOOL)
CHIP_ROUTE_FAULT_PIN ?= dec_i[0]
CHIP_ROUTE_RUN = $(CHIP_ROUTE_TOOL) -no_init -exit -threads $(FLOW_THREADS) checks/chip_route.tcl
CHIP_ROUTE_FAULTS = $(CHIP_ROUTE_BUILD)/faults

chip-route:
	@rm -rf $(CHIP_ROUTE_BUILD)/pass
	@mkdir -p $(CHIP_ROUTE_BUILD)/pass
	@CHIP_ROUTE_LEF=$(CHIP_ROUTE_LEF) CHIP_ROUTE_OUT=$(CHIP_ROUTE_BUILD)/pass \
	    $(CHIP_ROUTE_RUN) > $(CHIP_ROUTE_BUILD)/pass/chip_route.log 2>&1; \
	status=$$?; \
	grep -E "^chip_route:|^Error|ERROR" $(CHIP_ROUTE_BUILD)/pass/chip_route.log; \
	test $$status -eq 0 && grep -q "^chip_route: PASS" $(CHIP_ROUTE_BUILD)/pass/chip_route.log

# Two faults, each of which must fail at the one net it was planted on: the
# fault pin moved 10 um into a copy of the abstract under an obstruction, and
# the first wire of its net cut back 2 um from the top pin in a copy of a clean
# route's DEF, which is then checked without routing. laypnr routes the buried
# pin over the obstruction and reports a short; openroad's detailed router
# stops at it instead (CHIP_ROUTE_TOOL=openroad), naming the pin.
chip-route-fault:
	rm -rf $(CHIP_ROUTE_FAULTS)
	mkdir -p $(CHIP_ROUTE_FAULTS)/buried_pin $(CHIP_ROUTE_FAULTS)/cut_wire
	awk -v pin='$(CHIP_ROUTE_FAULT_PIN)' -f checks/bury_pin.awk $(CHIP_ROUTE_LEF) > $(CHIP_ROUTE_FAULTS)/buried_pin.lef
	@if CHIP_ROUTE_LEF=$(CHIP_ROUTE_FAULTS)/buried_pin.lef CHIP_ROUTE_OUT=$(CHIP_ROUTE_FAULTS)/buried_pin \
	    $(CHIP_ROUTE_RUN) > $(CHIP_ROUTE_FAULTS)/buried_pin/chip_route.log 2>&1; \
	    then echo "chip_route passed the buried pin"; exit 1; fi
	grep -E "^chip_route: (violation|open|FAIL)" $(CHIP_ROUTE_FAULTS)/buried_pin/chip_route.log
	grep -Fx 'chip_route: failing nets: $(CHIP_ROUTE_FAULT_PIN)' $(CHIP_ROUTE_FAULTS)/buried_pin/chip_route.log \
	    || grep -F '[ERROR DRT-0073] No access point for u_block/$(CHIP_ROUTE_FAULT_PIN) ' $(CHIP_ROUTE_FAULTS)/buried_pin/chip_route.log
	CHIP_ROUTE_LEF=$(CHIP_ROUTE_LEF) CHIP_ROUTE_OUT=$(CHIP_ROUTE_FAULTS)/cut_wire \
	    $(CHIP_ROUTE_RUN) > $(CHIP_ROUTE_FAULTS)/cut_wire/clean.log 2>&1
	mv $(CHIP_ROUTE_FAULTS)/cut_wire/route.def $(CHIP_ROUTE_FAULTS)/cut_wire/clean.def
	awk -v net='$(CHIP_ROUTE_FAULT_PIN)' -f checks/cut_wire.awk $(CHIP_ROUTE_FAULTS)/cut_wire/clean.def \
	    > $(CHIP_ROUTE_FAULTS)/cut_wire/route.def
	@if CHIP_ROUTE_LEF=$(CHIP_ROUTE_LEF) CHIP_ROUTE_OUT=$(CHIP_ROUTE_FAULTS)/cut_wire CHIP_ROUTE_CHECK_ONLY=1 \
	    $(CHIP_ROUTE_RUN) > $(CHIP_ROUTE_FAULTS)/cut_wire/chip_route.log 2>&1; \
	    then echo "chip_route passed the cut wire"; exit 1; fi
	grep -E "^chip_route: (violation|open|FAIL)" $(CHIP_ROUTE_FAULTS)/cut_wire/chip_route.log
	grep -Fx 'chip_route: failing nets: $(CHIP_ROUTE_FAULT_PIN)' $(CHIP_ROUTE_FAULTS)/cut_wire/chip_route.log
	@echo "chip_route: both faults fail at $(CHIP_ROUTE_FAULT_PIN) alone"

# Clock arrival behind the clock gates against the free clock on the final
# layout, at both corners with the views' parasitics
check-clock-balance:
	@mkdir -p $(CHECKS_BUILD)
	@status=0; \
	for corner in slow fast; do \
	    CHECK_DEF=$(FINAL_DIR)/final.def CHECK_CORNER=$$corner CHECK_SPEF=$(VIEWS_DIR)/$(VIEW_CELL)_$$corner.spef \
	        CHECK_REPORT=$(CHECKS_BUILD)/clock_balance_$$corner.rpt \
	        $(CHECK_TOOL) -no_init -exit -threads 1 checks/clock_balance.tcl > $(CHECKS_BUILD)/clock_balance_$$corner.log 2>&1 \
	        || status=1; \
	    grep -E "^clock_balance:|Error" $(CHECKS_BUILD)/clock_balance_$$corner.log; \
	done; \
	if [ $$status -eq 0 ]; then echo "clock_balance: PASS at both corners"; else echo "clock_balance: FAIL"; fi; \
	exit $$status

# The check must fail on a tree that laypnr builds from the placed design
# without the clock gates' delay (about 0.7 ns between the two kinds)
CLOCK_BALANCE_FAULTS = $(CHECKS_BUILD)/faults
check-clock-balance-fault:
	mkdir -p $(CLOCK_BALANCE_FAULTS)
	FLOW_HOOKS=tools/layout_hooks.tcl FAULT_IN=$(PLACE_DIR)/place.odb FAULT_DEF=$(CLOCK_BALANCE_FAULTS)/no_gate_delay.def \
	    laypnr -threads $(FLOW_THREADS) -exit tools/clock_balance_fault.tcl > $(CLOCK_BALANCE_FAULTS)/no_gate_delay_tree.log 2>&1 \
	    || (tail -5 $(CLOCK_BALANCE_FAULTS)/no_gate_delay_tree.log; exit 1)
	@if CHECK_DEF=$(CLOCK_BALANCE_FAULTS)/no_gate_delay.def CHECK_CORNER=slow \
	    $(CHECK_TOOL) -no_init -exit -threads 1 checks/clock_balance.tcl > $(CLOCK_BALANCE_FAULTS)/no_gate_delay.log 2>&1; \
	then echo "clock_balance passed the fault no_gate_delay"; exit 1; \
	elif ! grep -q "^clock_balance: FAIL" $(CLOCK_BALANCE_FAULTS)/no_gate_delay.log; \
	then echo "clock_balance failed on the fault no_gate_delay, but not at it:"; tail -5 $(CLOCK_BALANCE_FAULTS)/no_gate_delay.log; exit 1; \
	else echo "clock_balance failed on the fault no_gate_delay:"; grep -E "gated minus free|FAIL" $(CLOCK_BALANCE_FAULTS)/no_gate_delay.log; fi

# Global-route overflow: every global route and every reroute of the layout
# stages, read from the stage logs. The fault run reads the routing lines of
# release 3.0's stage logs, which must fail.
ROUTE_OVERFLOW = $(PYTHON) tools/route_overflow.py
ROUTE_OVERFLOW_PLACE = --stage place=$(FLOW_BUILD)/place/place.log:table --report $(FLOW_BUILD)/place/place.congestion.rpt
ROUTE_OVERFLOW_ROUTE = --stage route=$(FLOW_BUILD)/route/route.log:table --report $(FLOW_BUILD)/route/route.congestion.rpt \
	--report $(FLOW_BUILD)/route/route.congestion_after_repair.rpt \
	--stage eco=$(FLOW_BUILD)/eco/eco.log:optional --eco-summary $(FLOW_BUILD)/eco/eco.summary.txt \
	--report $(FLOW_BUILD)/eco/eco.congestion.rpt

.PHONY: check-route-overflow check-route-overflow-place check-route-overflow-fault

check-route-overflow:
	$(ROUTE_OVERFLOW) $(ROUTE_OVERFLOW_PLACE) $(ROUTE_OVERFLOW_ROUTE)

check-route-overflow-place:
	$(ROUTE_OVERFLOW) $(ROUTE_OVERFLOW_PLACE)

check-route-overflow-fault:
	@if $(ROUTE_OVERFLOW) --stage place=tools/logs/route_overflow_3_0_place.log:table \
	    --stage route=tools/logs/route_overflow_3_0_route.log; \
	then echo "route_overflow passed the logs of release 3.0"; exit 1; \
	else echo "route_overflow failed on the logs of release 3.0, as it must"; fi
