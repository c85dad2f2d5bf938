# Testbench runs in Verilator: make -f tb/bench.mk bench (or one run: bench-workload)

BENCH_BUILD ?= build/tb
BENCH_JOBS ?= 4
VERILATOR ?= verilator
PYTHON ?= python3
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref

BENCH_TESTS = workload dc_offset missing_answer core_reset guard_change freq_loop \
	apb_resets fade window_first frame_gap reset_sweep adapt_default
BENCH_PERIOD = +period_ns=7.3

# Long runs, outside CI; make signoff runs them
BENCH_LONG_TESTS = freq_loop_300 largest broadcast
BENCH_TEST_freq_loop_300 = freq_loop
BENCH_ARGS_freq_loop_300 = +symbols=300

# The history memories start with random contents in the fade run.
BENCH_ARGS_fade = +verilator+rand+reset+2

# Kit models of the memories and of the clock gate cell
BENCH_MODELS = \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
# The bench runs on the copy of the RTL with release 1.2's change. With
# BENCH_RTL_DIR=rtl it runs on the frozen RTL of release 1.1.
include eco/eco.mk
BENCH_RTL_DIR ?= $(ECO_RTL_DIR)
BENCH_SOURCES = $(patsubst $(ECO_RTL_DIR)/%,$(BENCH_RTL_DIR)/%,$(shell cat tb/files.f))
BENCH_BINARY = $(BENCH_BUILD)/verilator/Viqc_tb

$(ECO_RTL_FILES) &: eco/rtl_1_2.patch $(wildcard rtl/*.sv)
	$(MAKE) --no-print-directory -f eco/eco.mk eco-rtl

.PHONY: bench bench-long bench-build bench-cases $(addprefix bench-,$(BENCH_TESTS) $(BENCH_LONG_TESTS))

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_SOURCES) tb/files.f $(wildcard tb/*.svh)
	mkdir -p $(BENCH_BUILD)/verilator
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
		--timescale 1ns/1ps -DFUNCTIONAL --top-module iqc_tb -Itb -j $(BENCH_JOBS) \
		-Mdir $(BENCH_BUILD)/verilator -o Viqc_tb $(BENCH_MODELS) $(BENCH_SOURCES) \
		> $(BENCH_BUILD)/verilator/build.log 2>&1 || (tail -40 $(BENCH_BUILD)/verilator/build.log; exit 1)

# Each run writes its log; a run passes when its last line is BENCH PASS.
$(addprefix bench-,$(BENCH_TESTS) $(BENCH_LONG_TESTS)): bench-%: $(BENCH_BINARY)
	@start=$$(date +%s.%N); \
	$(BENCH_BINARY) +test=$(or $(BENCH_TEST_$*),$*) $(BENCH_ARGS_$*) $(BENCH_PERIOD) > $(BENCH_BUILD)/$*.log 2>&1; \
	end=$$(date +%s.%N); \
	last=$$(grep -v '^- ' $(BENCH_BUILD)/$*.log | tail -1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_BUILD)/$*.log; then result=pass; else result=FAIL; fi; \
	printf "%-16s %-5s %6.1f s\n" $* $$result $$(echo "$$end - $$start" | bc) | tee $(BENCH_BUILD)/$*.result

bench: $(addprefix bench-,$(BENCH_TESTS))
	@cat $(addprefix $(BENCH_BUILD)/,$(addsuffix .result,$(BENCH_TESTS))) > $(BENCH_BUILD)/summary.txt
	@! grep -q FAIL $(BENCH_BUILD)/summary.txt

bench-long: $(addprefix bench-,$(BENCH_LONG_TESTS))
	@cat $(addprefix $(BENCH_BUILD)/,$(addsuffix .result,$(BENCH_LONG_TESTS))) > $(BENCH_BUILD)/summary_long.txt
	@if grep -q FAIL $(BENCH_BUILD)/summary_long.txt; then echo "bench_long: FAIL"; exit 1; fi
	@echo "bench_long: PASS, $(words $(BENCH_LONG_TESTS)) runs"

# The cases are generated files kept in the repository.
bench-cases:
	$(PYTHON) model/make_cases.py
