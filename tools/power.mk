# Workload power by class, unit and register: the sign-off workload on the
# final netlist in poppy, then instance power at the typical corner in openroad

POWER_NETLIST ?= $(FLOW_BUILD)/final/final.v
POWER_BREAKDOWN_DEF ?= $(FLOW_BUILD)/final/final.def
POWER_SAIF ?= $(POWER_BUILD)/workload.saif
POWER_SCOPE = iqc_tb/dut
POWER_RUN_DIR = $(POWER_BUILD)/breakdown
POWER_FAULTS = $(POWER_BUILD)/faults

# The workload exactly as sign-off's [power] section gives it
POWER_WORKLOAD = $(shell sed -n 's/^workload = "\(.*\)"/\1/p' signoff/iqc.toml | tr ',' '\n' | sed 's/^/+/')
POWER_PERIOD = $(shell sed -n 's/^workload = ".*period_ns=\([0-9.]*\).*"/\1/p' signoff/iqc.toml)

POWER_SIM = $(POPPY) sim --threads $(FLOW_THREADS) --build-threads $(FLOW_THREADS) -nospecify --timescale 1ns/1ps \
	--seed 1 --cache $(POWER_BUILD)/poppy +define+FUNCTIONAL -Itb --top iqc_tb

.PHONY: power-activity power-breakdown check-power-breakdown-fault

# The activity of a failed run is not kept
$(POWER_SAIF): $(POWER_NETLIST) $(CHECK_MODELS) tb/iqc_tb.sv tb/iqc_sizes.svh signoff/iqc.toml
	mkdir -p $(POWER_BUILD)
	rm -f $@
	$(POWER_SIM) $(CHECK_MODELS) $(POWER_NETLIST) tb/iqc_tb.sv \
	    --activity $@.new --activity-scope $(subst /,.,$(POWER_SCOPE)) $(POWER_WORKLOAD) \
	    > $(POWER_BUILD)/workload.log 2>&1 || (tail -20 $(POWER_BUILD)/workload.log; exit 1)
	@if [ "$$(grep '^BENCH' $(POWER_BUILD)/workload.log | tail -1)" != "BENCH PASS" ]; then \
	    echo "power_activity: the workload did not pass, see $(POWER_BUILD)/workload.log"; exit 1; fi
	mv $@.new $@

power-activity: $(POWER_SAIF)

# POWER_RUN runs the power step and the breakdown on the activity file $(1)
# into the folder $(2). The power step runs in openroad, because laypnr's
# power engine books half the clock-pin internal power of a register
# (u_window.leak_delay[21]$$_DFF_PP1_: 3.196 uW against 6.446 uW).
#
# openroad's read_saif keeps the backslash of an escaped '.' or '$$' in a
# name, so those cells would match nothing. The names go unescaped into a
# copy in $(2), with '\[' and '\]' left as they are. A missing file stays
# missing, for the power step to report.
POWER_RUN = rm -rf $(2) && mkdir -p $(2) && \
	(test ! -e $(1) || sed -e 's/\\\././g' -e 's/\\\$$/$$/g' $(1) > $(2)/activity.saif) && \
	POWER_OUT=$(2) POWER_SAIF=$(2)/activity.saif POWER_SCOPE=$(POWER_SCOPE) POWER_DEF=$(POWER_BREAKDOWN_DEF) \
	    POWER_SDC=$(FLOW_SDC) $(CHECK_TOOL) -no_init -threads $(FLOW_THREADS) -exit flow/power_breakdown.tcl \
	    > $(2)/run.log 2>&1 || (grep -E "^Error|ERROR|^power_breakdown" $(2)/run.log; exit 1) && \
	grep "^power_breakdown" $(2)/run.log && \
	$(PYTHON) flow/power_breakdown.py $(2) --saif $(2)/activity.saif --scope $(POWER_SCOPE) --period-ns $(POWER_PERIOD) \
	    --out $(2)/breakdown.txt

power-breakdown: $(POWER_SAIF)
	$(call POWER_RUN,$(POWER_SAIF),$(POWER_RUN_DIR))
	cp $(POWER_RUN_DIR)/breakdown.txt $(POWER_BUILD)/breakdown.txt

# Each planted fault must make the breakdown fail: no activity file, an
# empty one, one cut in half, one without the cells of u_wlc, one of another
# design (the bench's instance named otherwise), and one whose clock runs at
# 7.3 ns
check-power-breakdown-fault: $(POWER_SAIF)
	rm -rf $(POWER_FAULTS)
	mkdir -p $(POWER_FAULTS)
	touch $(POWER_FAULTS)/empty.saif
	head -c $$(($$(stat -c %s $(POWER_SAIF)) / 2)) $(POWER_SAIF) > $(POWER_FAULTS)/truncated.saif
	awk '/^\(INSTANCE u_wlc/ {skip = 1; closed = 0} skip != 1 {print} \
	    skip == 1 && /^\)$$/ {closed++; if (closed == 2) skip = 0}' $(POWER_SAIF) > $(POWER_FAULTS)/partial.saif
	sed '0,/^(INSTANCE dut$$/s//(INSTANCE core/' $(POWER_SAIF) > $(POWER_FAULTS)/other_design.saif
	awk -v ratio=$$(echo "6.667 / 7.3" | bc -l) 'found != 1 && /^\(clk \(T0/ { \
	    match($$0, /\(TC [0-9]+\)/); toggles = substr($$0, RSTART + 4, RLENGTH - 5); \
	    sub(/\(TC [0-9]+\)/, "(TC " int(toggles * ratio) ")"); found = 1 } {print}' \
	    $(POWER_SAIF) > $(POWER_FAULTS)/slow_clock.saif
	@status=0; \
	for fault in missing empty truncated partial other_design slow_clock; do \
	    if ($(call POWER_RUN,$(POWER_FAULTS)/$$fault.saif,$(POWER_FAULTS)/$$fault)) > $(POWER_FAULTS)/$$fault.log 2>&1; \
	    then echo "power_breakdown passed the fault $$fault"; status=1; \
	    else echo "power_breakdown failed on the fault $$fault:"; grep -E "FAIL|ERROR|Error" $(POWER_FAULTS)/$$fault.log | head -2; fi; \
	done; \
	exit $$status
