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
