# Lockstep of a base release's RTL and the current RTL:
# make -j3 lockstep LOCKSTEP_BASE=1d77fb6 (fault check: make lockstep-fault)

LOCKSTEP_BASE ?= 1d77fb6
# poppy (four-state, compiles in a few seconds) or verilator (two-state, 35 s build)
LOCKSTEP_SIM ?= poppy
# About 20 s a seed; at N = 2048 each seed spans some 50 symbol periods of a
# branch and several resets. Seeds run side by side under make -j.
LOCKSTEP_SEEDS ?= 1 2 3 4 5 6 7 8
LOCKSTEP_CYCLES ?= 500000
LOCKSTEP_JOBS ?= 4
LOCKSTEP_FAULT ?= tests/faults/waiting_turn.patch
LOCKSTEP_FAULT_SEED ?= 1
LOCKSTEP_BUILD = build/lockstep
LOCKSTEP_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
LOCKSTEP_MODELS = \
	$(LOCKSTEP_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(LOCKSTEP_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(LOCKSTEP_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(LOCKSTEP_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(LOCKSTEP_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
LOCKSTEP_RTL = $(filter rtl/%,$(shell cat tb/files.f))

.PHONY: lockstep lockstep-fault lockstep-base-name $(addprefix lockstep-seed,$(LOCKSTEP_SEEDS))

# Base RTL from git, modules renamed
# The revision is kept beside the copy, so that another LOCKSTEP_BASE makes it again.
$(LOCKSTEP_BUILD)/base.txt: lockstep-base-name
	@mkdir -p $(@D)
	@git rev-parse --verify --quiet "$(LOCKSTEP_BASE)^{commit}" > $@.new \
		|| (echo "lockstep: $(LOCKSTEP_BASE) is no revision"; rm -f $@.new; exit 1)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LOCKSTEP_BUILD)/base/files.f: $(LOCKSTEP_BUILD)/base.txt checks/prefix_modules.py
	rm -rf $(LOCKSTEP_BUILD)/base $(LOCKSTEP_BUILD)/base_tree
	mkdir -p $(LOCKSTEP_BUILD)/base_tree
	git archive $$(cat $<) rtl tb/files.f | tar -x -C $(LOCKSTEP_BUILD)/base_tree
	python3 checks/prefix_modules.py --prefix base_ --out $(LOCKSTEP_BUILD)/base/rtl \
		$$(grep '^rtl/' $(LOCKSTEP_BUILD)/base_tree/tb/files.f | sed 's|^|$(LOCKSTEP_BUILD)/base_tree/|')
	grep '^rtl/' $(LOCKSTEP_BUILD)/base_tree/tb/files.f | sed 's|^|$(LOCKSTEP_BUILD)/base/|' > $@

# Simulator routes: $(1) folder, $(2) current RTL files, $(3) seed, $(4) clk cycles
ifeq ($(LOCKSTEP_SIM),poppy)
lockstep_needs = $(LOCKSTEP_BUILD)/base/files.f $(2) checks/lockstep.sv
lockstep_run = mkdir -p $(1)/poppy_seed$(3) && poppy sim --cache $(1)/poppy_seed$(3) --timescale 1ns/1ps \
	+define+FUNCTIONAL --top lockstep --seed $(3) --threads 1 --build-threads 1 $(LOCKSTEP_MODELS) \
	$$(cat $(LOCKSTEP_BUILD)/base/files.f) $(2) checks/lockstep.sv +seed=$(3) +cycles=$(4)
else ifeq ($(LOCKSTEP_SIM),verilator)
lockstep_needs = $(1)/obj/Vlockstep
lockstep_run = $(1)/obj/Vlockstep +seed=$(3) +cycles=$(4)
else
$(error LOCKSTEP_SIM is poppy or verilator, not $(LOCKSTEP_SIM))
endif

define lockstep_binary
$(1)/obj/Vlockstep: $(LOCKSTEP_BUILD)/base/files.f $(2) checks/lockstep.sv
	rm -rf $(1)/obj
	mkdir -p $(1)/obj
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
		--timescale 1ns/1ps -DFUNCTIONAL --top-module lockstep -j $(LOCKSTEP_JOBS) \
		-Mdir $(1)/obj -o Vlockstep $(LOCKSTEP_MODELS) \
		$$$$(cat $(LOCKSTEP_BUILD)/base/files.f) $(2) checks/lockstep.sv \
		> $(1)/build.log 2>&1 || (tail -40 $(1)/build.log; exit 1)
endef

$(eval $(call lockstep_binary,$(LOCKSTEP_BUILD)/current,$(LOCKSTEP_RTL)))

# A seed passes when the simulator exits 0 and the last LOCKSTEP line is LOCKSTEP PASS
$(addprefix lockstep-seed,$(LOCKSTEP_SEEDS)): lockstep-seed%: $(call lockstep_needs,$(LOCKSTEP_BUILD)/current,$(LOCKSTEP_RTL))
	@mkdir -p $(LOCKSTEP_BUILD)/current
	@log=$(LOCKSTEP_BUILD)/current/seed$*.log; \
	start=$$(date +%s.%N); \
	$(call lockstep_run,$(LOCKSTEP_BUILD)/current,$(LOCKSTEP_RTL),$*,$(LOCKSTEP_CYCLES)) > $$log 2>&1; \
	status=$$?; end=$$(date +%s.%N); \
	if [ $$status = 0 ] && [ "$$(grep '^LOCKSTEP' $$log | tail -1)" = "LOCKSTEP PASS" ]; then result=pass; else result=FAIL; fi; \
	printf "seed %-4s %-5s %6.1f s  %s\n" $* $$result $$(echo "$$end - $$start" | bc) \
		"$$(grep -m1 'LOCKSTEP FAIL\|output toggles' $$log | cut -c1-240)" \
		| tee $(LOCKSTEP_BUILD)/current/seed$*.result; \
	[ $$result = pass ]

lockstep: $(addprefix lockstep-seed,$(LOCKSTEP_SEEDS))
	@cat $(addprefix $(LOCKSTEP_BUILD)/current/seed,$(addsuffix .result,$(LOCKSTEP_SEEDS))) \
		> $(LOCKSTEP_BUILD)/current/summary.txt
	@echo "lockstep: PASS against $(LOCKSTEP_BASE), $(words $(LOCKSTEP_SEEDS)) seeds of $(LOCKSTEP_CYCLES) clk cycles"

# Fault check: the current RTL with a fault patch applied must differ
LOCKSTEP_FAULT_DIR = $(LOCKSTEP_BUILD)/fault_$(basename $(notdir $(LOCKSTEP_FAULT)))
LOCKSTEP_FAULT_RTL = $(addprefix $(LOCKSTEP_FAULT_DIR)/,$(LOCKSTEP_RTL))

$(LOCKSTEP_FAULT_DIR)/rtl/iqc.sv: $(LOCKSTEP_RTL) $(LOCKSTEP_FAULT)
	rm -rf $(LOCKSTEP_FAULT_DIR)/rtl
	mkdir -p $(LOCKSTEP_FAULT_DIR)/rtl
	cp $(LOCKSTEP_RTL) $(LOCKSTEP_FAULT_DIR)/rtl/
	patch -p1 -s -d $(LOCKSTEP_FAULT_DIR) < $(LOCKSTEP_FAULT)

$(filter-out %/iqc.sv,$(LOCKSTEP_FAULT_RTL)): $(LOCKSTEP_FAULT_DIR)/rtl/iqc.sv

$(eval $(call lockstep_binary,$(LOCKSTEP_FAULT_DIR),$(LOCKSTEP_FAULT_RTL)))

# It also runs the unchanged pair for 20 cycles, in which no output can
# toggle, and that run must fail too.
lockstep-fault: $(call lockstep_needs,$(LOCKSTEP_FAULT_DIR),$(LOCKSTEP_FAULT_RTL)) \
		$(call lockstep_needs,$(LOCKSTEP_BUILD)/current,$(LOCKSTEP_RTL))
	@mkdir -p $(LOCKSTEP_FAULT_DIR) $(LOCKSTEP_BUILD)/current
	@log=$(LOCKSTEP_FAULT_DIR)/seed$(LOCKSTEP_FAULT_SEED).log; \
	$(call lockstep_run,$(LOCKSTEP_FAULT_DIR),$(LOCKSTEP_FAULT_RTL),$(LOCKSTEP_FAULT_SEED),$(LOCKSTEP_CYCLES)) > $$log 2>&1; \
	if grep -q '^LOCKSTEP FAIL .* differs before' $$log; then \
		echo "lockstep-fault: $(LOCKSTEP_FAULT) seen: $$(grep -m1 '^LOCKSTEP FAIL' $$log)"; \
	else \
		echo "lockstep-fault: FAIL, $(LOCKSTEP_FAULT) not seen ($$log: $$(grep -m1 '^LOCKSTEP FAIL\|output toggles' $$log))"; \
		exit 1; \
	fi
	@log=$(LOCKSTEP_BUILD)/current/short.log; \
	$(call lockstep_run,$(LOCKSTEP_BUILD)/current,$(LOCKSTEP_RTL),1,20) > $$log 2>&1; \
	if grep -q '^LOCKSTEP FAIL .* never toggled' $$log && ! grep -q '^LOCKSTEP PASS' $$log; then \
		echo "lockstep-fault: a run of 20 cycles fails: $$(grep -m1 '^LOCKSTEP FAIL' $$log)"; \
	else \
		echo "lockstep-fault: FAIL, a run of 20 cycles did not fail on its toggle count ($$log)"; \
		exit 1; \
	fi
	@echo "lockstep-fault: PASS"
