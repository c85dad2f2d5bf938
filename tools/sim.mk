# Testbench runs in poppy, four-state: make -f tools/sim.mk sim (or one run: sim-workload)
# The run list, the per-run arguments and the kit models come from tb/bench.mk.

include tb/bench.mk

POPPY ?= poppy
SIM_SEED ?= 1
SIM_CACHE = $(BENCH_BUILD)/poppy

SIM_ARGS_fade =

.PHONY: sim $(addprefix sim-,$(BENCH_TESTS))

$(addprefix sim-,$(BENCH_TESTS)): sim-%:
	@mkdir -p $(SIM_CACHE)
	@start=$$(date +%s.%N); \
	$(POPPY) sim --cache $(SIM_CACHE) --timescale 1ns/1ps +define+FUNCTIONAL --top iqc_tb --seed $(SIM_SEED) \
		$(BENCH_MODELS) $(BENCH_SOURCES) +test=$* $(SIM_ARGS_$*) $(BENCH_PERIOD) > $(BENCH_BUILD)/sim_$*.log 2>&1; \
	status=$$?; end=$$(date +%s.%N); \
	last=$$(grep "^BENCH" $(BENCH_BUILD)/sim_$*.log | tail -1); \
	if [ $$status = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_BUILD)/sim_$*.log; \
	then result=pass; else result=FAIL; fi; \
	printf "%-16s %-5s %6.1f s\n" $* $$result $$(echo "$$end - $$start" | bc) | tee $(BENCH_BUILD)/sim_$*.result

sim: $(addprefix sim-,$(BENCH_TESTS))
	@cat $(addprefix $(BENCH_BUILD)/sim_,$(addsuffix .result,$(BENCH_TESTS))) > $(BENCH_BUILD)/sim_summary.txt
	@! grep -q FAIL $(BENCH_BUILD)/sim_summary.txt

# The handshake check of checks/handshake_check.sv binds into the crossing,
# which sign-off's bench may not reach, so it runs here with the runs that
# drop presetn. Each must pass, and the check must have seen presetn fall
# while the core end served an access and while it was idle after a reload.
HANDSHAKE_TESTS = apb_resets adapt_default
HANDSHAKE_CACHE = $(BENCH_BUILD)/poppy_handshake

.PHONY: sim-handshake

sim-handshake:
	@mkdir -p $(HANDSHAKE_CACHE)
	@for test in $(HANDSHAKE_TESTS); do \
	    log=$(BENCH_BUILD)/handshake_$$test.log; \
	    $(POPPY) sim --cache $(HANDSHAKE_CACHE) --timescale 1ns/1ps +define+FUNCTIONAL --top iqc_tb \
	        --seed $(SIM_SEED) --threads 1 --build-threads 1 $(BENCH_MODELS) $(BENCH_SOURCES) \
	        checks/handshake_check.sv +test=$$test $(BENCH_PERIOD) > $$log 2>&1; \
	    status=$$?; \
	    last=$$(grep "^BENCH" $$log | tail -1); \
	    if [ $$status != 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log; then \
	        grep "BENCH FAIL" $$log | head -5; \
	        echo "handshake: FAIL in $$test, see $$log"; \
	        exit 1; \
	    fi; \
	done; \
	logs="$(addprefix $(BENCH_BUILD)/handshake_,$(addsuffix .log,$(HANDSHAKE_TESTS)))"; \
	busy=$$(cat $$logs | grep -c "^handshake check: presetn falls .*serve state [12]"); \
	idle=$$(cat $$logs | grep -c "^handshake check: presetn falls .*serve state 0, acknowledge 0, reloaded 1"); \
	if [ $$busy -eq 0 ] || [ $$idle -eq 0 ]; then \
	    echo "handshake: FAIL, presetn fell $$busy times with the core end busy and $$idle times idle after a reload"; \
	    exit 1; \
	fi; \
	echo "handshake: PASS, presetn fell $$busy times with the core end busy and $$idle times idle after a reload"
