# Testbench runs in Verilator: make -f tb/bench.mk bench (or one run: bench-workload)

BENCH_BUILD ?= build/tb
BENCH_JOBS ?= 4
VERILATOR ?= verilator
PYTHON ?= python3
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref

BENCH_TESTS = workload dc_offset missing_answer core_reset guard_change freq_loop \
	apb_resets fade window_first frame_gap reset_sweep adapt_default
# Release 2.0 runs the core clock at 150 MHz
BENCH_PERIOD = +period_ns=6.667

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
# BENCH_RTL_DIR=DIR builds the bench on a copy of rtl/, such as one with a
# fault from tests/faults/ planted in it
BENCH_RTL_DIR = rtl
BENCH_SOURCES = $(patsubst rtl/%,$(BENCH_RTL_DIR)/%,$(shell cat tb/files.f))
BENCH_BINARY = $(BENCH_BUILD)/verilator/Viqc_tb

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

# Runs at two and three image taps, in CI and make signoff, outside sign-off's
# bench. Each builds the bench on its own copy of the bench's RTL with another
# TAPS default, and writes its case from the model at that tap count into its
# build folder.
TAPS_COUNTS = 2 3
TAPS_RTL = $(filter-out tb/%,$(BENCH_SOURCES))
TAPS_COPIES = $(foreach count,$(TAPS_COUNTS),$(BENCH_BUILD)/taps$(count)/rtl/iqc.sv)
TAPS_BINARIES = $(foreach count,$(TAPS_COUNTS),$(BENCH_BUILD)/taps$(count)/verilator/Viqc_tb)
TAPS_CASES = $(foreach count,$(TAPS_COUNTS),$(BENCH_BUILD)/taps$(count)/cases/image_taps/case.hex)

.PHONY: bench-taps $(addprefix bench-taps,$(TAPS_COUNTS)) taps-fault-name

# TAPS_FAULT=tests/faults/taps_NAME.patch plants a fault in the copies. The
# name of the fault is kept beside each copy, so that a change of it makes
# the copy again.
TAPS_FAULT ?=
TAPS_FAULT_NAMES = $(foreach count,$(TAPS_COUNTS),$(BENCH_BUILD)/taps$(count)/fault.txt)

$(TAPS_FAULT_NAMES): taps-fault-name
	@mkdir -p $(@D)
	@echo "$(TAPS_FAULT)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TAPS_COPIES): $(BENCH_BUILD)/taps%/rtl/iqc.sv: $(TAPS_RTL) $(BENCH_BUILD)/taps%/fault.txt $(TAPS_FAULT)
	rm -rf $(@D) $(@D).new
	mkdir -p $(@D).new
	cp $(TAPS_RTL) $(@D).new/
	sed -i 's/^  parameter int TAPS = 1$$/  parameter int TAPS = $*/' $(@D).new/iqc.sv
	@test "$$(grep -c '^  parameter int TAPS = $*$$' $(@D).new/iqc.sv)" = 1 \
		|| (echo "bench-taps$*: no default of TAPS set to $* in $(@D).new/iqc.sv"; exit 1)
	$(if $(TAPS_FAULT),patch -p2 -s -d $(@D).new < $(TAPS_FAULT))
	mv $(@D).new $(@D)

$(TAPS_BINARIES): $(BENCH_BUILD)/taps%/verilator/Viqc_tb: $(BENCH_BUILD)/taps%/rtl/iqc.sv tb/iqc_tb.sv tb/files.f $(wildcard tb/*.svh)
	mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
		--timescale 1ns/1ps -DFUNCTIONAL --top-module iqc_tb -Itb -j $(BENCH_JOBS) \
		-Mdir $(@D) -o Viqc_tb $(BENCH_MODELS) \
		$(patsubst $(BENCH_RTL_DIR)/%,$(BENCH_BUILD)/taps$*/rtl/%,$(BENCH_SOURCES)) \
		> $(@D)/build.log 2>&1 || (tail -40 $(@D)/build.log; exit 1)

# The generator checks that every tap changes the outputs, and writes nothing
# if one does not.
$(TAPS_CASES): $(BENCH_BUILD)/taps%/cases/image_taps/case.hex: model/make_cases.py model/iqc_model.py
	rm -rf $(BENCH_BUILD)/taps$*/cases
	mkdir -p $(BENCH_BUILD)/taps$*/cases
	$(PYTHON) model/make_cases.py --taps $* --out $(BENCH_BUILD)/taps$*/cases image_taps \
		> $(BENCH_BUILD)/taps$*/cases.log 2>&1 || (cat $(BENCH_BUILD)/taps$*/cases.log; exit 1)
	@cat $(BENCH_BUILD)/taps$*/cases.log

# A run passes when its last line is BENCH PASS and every segment of the case
# and its checks were read.
$(addprefix bench-taps,$(TAPS_COUNTS)): bench-taps%: $(BENCH_BUILD)/taps%/verilator/Viqc_tb $(BENCH_BUILD)/taps%/cases/image_taps/case.hex
	@log=$(BENCH_BUILD)/taps$*/taps.log; \
	segments=$$(grep -v '^//' $(BENCH_BUILD)/taps$*/cases/image_taps/case.hex | head -1); \
	start=$$(date +%s.%N); \
	$< +test=taps +cases=$(BENCH_BUILD)/taps$*/cases/ $(BENCH_PERIOD) > $$log 2>&1; \
	end=$$(date +%s.%N); \
	last=$$(grep -v '^- ' $$log | tail -1); \
	read=$$(grep -c '^case image_taps segment [0-9]*: [1-9][0-9]* FFT samples' $$log); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log && [ "$$read" -eq $$((0x$$segments)) ] \
	    && grep -q '^case image_taps: [1-9][0-9]* register and memory checks' $$log; then result=pass; else result=FAIL; fi; \
	printf "%-16s %-5s %6.1f s\n" taps$* $$result $$(echo "$$end - $$start" | bc) | tee $(BENCH_BUILD)/taps$*/result; \
	[ $$result = pass ]

bench-taps: $(addprefix bench-taps,$(TAPS_COUNTS))
	@echo "bench_taps: PASS, $(words $(TAPS_COUNTS)) runs"
