# Feed points of the supply nets where the chip's TopMetal2 grid meets the
# block's TopMetal1 straps, and the current density check on sign-off's IR run

POWER_SOURCES = signoff/iqc.sources.toml
POWER_BUILD ?= $(FLOW_BUILD)/power
POWER_IR ?= build/signoff/iqc/ir

.PHONY: power-sources check-power-sources check-power-em check-power-em-fault power-em-vectorless

# The feed points of the final layout
POWER_DEF ?= $(FLOW_BUILD)/final/final.def

power-sources:
	$(PYTHON) flow/power_sources.py $(POWER_DEF) $(POWER_SOURCES)

# The committed list must be what the final layout gives. Its first line names
# the DEF it was read from, which moves with FLOW_BUILD, so it is left out.
check-power-sources:
	mkdir -p $(POWER_BUILD)
	$(PYTHON) flow/power_sources.py $(POWER_DEF) $(POWER_BUILD)/iqc.sources.toml
	tail -n +2 $(POWER_SOURCES) > $(POWER_BUILD)/committed.toml
	tail -n +2 $(POWER_BUILD)/iqc.sources.toml > $(POWER_BUILD)/generated.toml
	diff $(POWER_BUILD)/committed.toml $(POWER_BUILD)/generated.toml \
	    || (echo "check_power_sources: $(POWER_SOURCES) differs from the final layout; run make power-sources"; exit 1)
	@echo "check_power_sources: PASS"

check-power-em:
	$(PYTHON) checks/power_em.py $(POWER_IR) --sources $(POWER_SOURCES)

# One more Metal1 segment at 0.5 mA, above the 0.44 mA that a 0.44 um rail may
# carry, must fail the check, and so must one more Via1 array at 0.9 mA, above
# the 0.8 mA of a rail stack's two cuts
check-power-em-fault:
	mkdir -p $(POWER_BUILD)/em_fault $(POWER_BUILD)/em_fault_via
	cp $(POWER_IR)/VDD.current.csv $(POWER_IR)/VSS.current.csv $(POWER_BUILD)/em_fault/
	echo "Metal1,100.0000,100.0000,Metal1,101.0000,100.0000,5.0e-04" >> $(POWER_BUILD)/em_fault/VDD.current.csv
	if $(PYTHON) checks/power_em.py $(POWER_BUILD)/em_fault --sources $(POWER_SOURCES); then \
	    echo "check_power_em passed a rail above its limit"; exit 1; fi
	cp $(POWER_IR)/VDD.current.csv $(POWER_IR)/VSS.current.csv $(POWER_BUILD)/em_fault_via/
	echo "Metal1,100.0000,100.0000,Metal2,100.0000,100.0000,9.0e-04" >> $(POWER_BUILD)/em_fault_via/VSS.current.csv
	if $(PYTHON) checks/power_em.py $(POWER_BUILD)/em_fault_via --sources $(POWER_SOURCES); then \
	    echo "check_power_em passed a via array above its limit"; exit 1; fi

# Segment currents at the flow's vectorless estimate (activity 0.2 on the
# inputs, slow corner), fed at the crossings, judged by the same check. The
# estimate is far above the workload, so this run sets the grid's EM margin.
EM_VECTORLESS_DIR = $(POWER_BUILD)/em_vectorless
EM_VECTORLESS_DEF ?= $(POWER_DEF)

power-em-vectorless:
	rm -rf $(EM_VECTORLESS_DIR)
	mkdir -p $(EM_VECTORLESS_DIR)
	EM_DEF=$(EM_VECTORLESS_DEF) EM_SDC=$(FLOW_SDC) EM_SOURCES=$(POWER_SOURCES) EM_OUT=$(EM_VECTORLESS_DIR) \
	    $(REPORT_TOOL) -no_init -exit -threads $(FLOW_THREADS) flow/power_em_vectorless.tcl > $(EM_VECTORLESS_DIR)/run.log 2>&1 \
	    || (tail -20 $(EM_VECTORLESS_DIR)/run.log; exit 1)
	cat $(EM_VECTORLESS_DIR)/vectorless.summary.txt
	$(PYTHON) checks/power_em.py $(EM_VECTORLESS_DIR) --sources $(POWER_SOURCES)
