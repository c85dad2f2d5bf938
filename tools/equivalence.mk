# Equivalence of a netlist with scan against the RTL, with eqcheck.
# make eqcheck EQ_NETLIST=build/flow/place/place.v

FLOW_BUILD ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
PYTHON ?= python3
EQ_NETLIST ?= $(FLOW_BUILD)/place/place.v
EQ_STAGES ?= $(FLOW_BUILD)/synth/stages
EQ_BUILD ?= build/eqcheck
EQ_THREADS ?= 4
EQ_BUDGET_S ?= 1800

EQ_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQ_LIBS = $(EQ_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(EQ_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
	$(EQ_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
EQ_SCAN_OUTPUTS = scan_out
comma = ,
EQ_LIBERTY_LIST = $(subst ' ','$(comma) ',$(foreach lib,$(EQ_LIBS),'$(lib)'))

.PHONY: eqcheck

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs in in/ below it.
# Without the stages of synthesis the products and sums stay open after the
# whole budget, so their absence ends the run at once.
eqcheck:
	@test -f $(EQ_STAGES)/hints.lec || (echo "eqcheck: no synthesis stages in $(EQ_STAGES)"; exit 1)
	rm -rf $(EQ_BUILD)
	mkdir -p $(EQ_BUILD)/in
	gatesyn ref --top iqc $(addprefix --lib ,$(EQ_LIBS)) --remove-port $(EQ_SCAN_OUTPUTS) \
	    --findings $(EQ_BUILD)/in/ref.findings -o $(EQ_BUILD)/in/ref.v $(RTL_FILES) > $(EQ_BUILD)/ref.log 2>&1 \
	    || (tail -20 $(EQ_BUILD)/ref.log; exit 1)
	$(PYTHON) tools/eqcheck/remove_port.py $(EQ_NETLIST) $(EQ_BUILD)/in/netlist.v --port $(EQ_SCAN_OUTPUTS)
	sed -e "s|@LIBERTY@|$(EQ_LIBERTY_LIST)|" \
	    -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET_S)|" \
	    tools/eqcheck/job.yaml.in > $(EQ_BUILD)/job.yaml
	cp -r $(EQ_STAGES) $(EQ_BUILD)/in/stages
	cd "$$(realpath $(EQ_BUILD))" || exit 1; \
	start=$$(date +%s); \
	eqcheck --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; \
	echo "eqcheck: exit $$status after $$(( $$(date +%s) - start )) s" | tee wall.txt; \
	grep -E "Verdict|diagnosis" eqcheck.out | cut -c1-400; \
	exit $$status

# Equivalence of one unit with the same unit at an earlier revision, with
# eqcheck. The reference is the unit's RTL at BASE, taken by git archive, and
# the implementation is the unit synthesized alone from the working tree.
# make eqcheck-unit UNIT=iqc_dc BASE=c4c64c2
UNIT ?= iqc_dc
BASE ?= c4c64c2
EQ_UNIT_EFFORT ?= medium
EQ_UNIT_BUDGET_S ?= 1200
EQ_UNIT_BUILD ?= build/eqcheck_unit/$(UNIT)
EQ_UNIT_PATCH ?=
EQ_UNIT_FAULT = tests/faults/unit_gate_enable.patch
EQ_UNIT_EXACT = tests/faults/unit_gate_exact.patch
EQ_UNIT_RUN = tools/eqcheck/unit.sh

# Claim and control rule of each unit that release 2.1 changed
#
# The control rule is off where the unit gained clock gates: they are
# sg13g2_slgcp_1 behind iqc_clock_gate, whose latch makes them glitch-free,
# and the rule would otherwise stop at every reader of a gate enable.
#
# replace where registers cannot pair by name. In iqc_nco synthesis drops
# two constant register bits that the reference keeps, and in iqc_cdc of
# releases 2.0 to 3.0 the handshake clear was rst_n AND a synchronizer, which
# the paired claim refuses; both hold at c4c64c2 against itself too. iqc_gi_corr and
# iqc_derotator have rebuilt wait storage, and iqc_window new capture
# registers.
EQ_UNITS_CHANGED = iqc_dc iqc_cdc iqc_nco iqc_wlc iqc_logger iqc_window iqc_derotator iqc_gi_corr

EQ_CLAIM.iqc_cdc = replace
EQ_CLAIM.iqc_nco = replace
EQ_CLAIM.iqc_window = replace
EQ_CLAIM.iqc_derotator = replace
EQ_CLAIM.iqc_gi_corr = replace

EQ_RULE.iqc_cdc = off
EQ_RULE.iqc_dc = off
EQ_RULE.iqc_nco = off
EQ_RULE.iqc_wlc = off
EQ_RULE.iqc_logger = off
EQ_RULE.iqc_window = off
EQ_RULE.iqc_gi_corr = off

EQ_UNIT_CLAIM ?= $(or $(EQ_CLAIM.$(UNIT)),paired)
EQ_UNIT_CONTROL_RULE ?= $(or $(EQ_RULE.$(UNIT)),on)

.PHONY: eqcheck-unit eqcheck-units eqcheck-unit-fault eqcheck-unit-exact

# paired proves register by register in every state; replace proves the
# outputs alike from reset. EQ_UNIT_PATCH tries a change on a copy of rtl/
# before it is made.
eqcheck-unit:
	$(EQ_UNIT_RUN) $(UNIT) $(BASE) $(EQ_UNIT_BUILD) $(EQ_UNIT_CLAIM) $(EQ_UNIT_CONTROL_RULE) $(EQ_UNIT_EFFORT) $(EQ_THREADS) $(EQ_UNIT_BUDGET_S) $(EQ_UNIT_PATCH)

# Every changed unit in turn, each with its own settings. All of them run,
# and the target fails unless every one passes.
eqcheck-units:
	@failed=""; \
	for unit in $(EQ_UNITS_CHANGED); do \
	    $(MAKE) --no-print-directory eqcheck-unit UNIT=$$unit > /dev/null 2>&1 || failed="$$failed $$unit"; \
	done; \
	cat $(foreach unit,$(EQ_UNITS_CHANGED),build/eqcheck_unit/$(unit)/summary.txt) | tee build/eqcheck_unit/summary.txt; \
	if [ -n "$$failed" ]; then echo "eqcheck-units: failed:$$failed"; exit 1; fi

# A clock gate on x_i and x_q of iqc_dc whose enable misses a change of the
# sign bit of x_i alone. Only a counterexample counts as caught, not a run
# that ends without an answer or without its inputs.
eqcheck-unit-fault:
	$(EQ_UNIT_RUN) iqc_dc $(BASE) build/eqcheck_unit/fault paired off $(EQ_UNIT_EFFORT) $(EQ_THREADS) $(EQ_UNIT_BUDGET_S) $(EQ_UNIT_FAULT); \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q "verdict NOT-EQUIVALENT" build/eqcheck_unit/fault/summary.txt; then \
	    echo "eqcheck-unit-fault: caught"; \
	else \
	    echo "eqcheck-unit-fault: not caught (exit $$status)"; \
	    exit 1; \
	fi

# The same gate with the exact enable, which must pass
eqcheck-unit-exact:
	$(EQ_UNIT_RUN) iqc_dc $(BASE) build/eqcheck_unit/exact paired off $(EQ_UNIT_EFFORT) $(EQ_THREADS) $(EQ_UNIT_BUDGET_S) $(EQ_UNIT_EXACT)
