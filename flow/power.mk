# Feed points of the supply nets where the chip's TopMetal2 grid meets the
# block's TopMetal1 straps, and the current density check on sign-off's IR run

POWER_SOURCES = signoff/iqc.sources.toml
POWER_BUILD ?= $(FLOW_BUILD)/power
POWER_IR ?= build/signoff/iqc/ir

.PHONY: power-sources check-power-sources check-power-em check-power-em-fault

power-sources: gds
	$(PYTHON) flow/power_sources.py $(FINAL_DIR)/final.def $(POWER_SOURCES)

# The committed list must be what the final layout gives. Its first line names
# the DEF it was read from, which moves with FLOW_BUILD, so it is left out.
check-power-sources: gds
	mkdir -p $(POWER_BUILD)
	$(PYTHON) flow/power_sources.py $(FINAL_DIR)/final.def $(POWER_BUILD)/iqc.sources.toml
	tail -n +2 $(POWER_SOURCES) > $(POWER_BUILD)/committed.toml
	tail -n +2 $(POWER_BUILD)/iqc.sources.toml > $(POWER_BUILD)/generated.toml
	diff $(POWER_BUILD)/committed.toml $(POWER_BUILD)/generated.toml \
	    || (echo "check_power_sources: $(POWER_SOURCES) differs from the final layout; run make power-sources"; exit 1)
	@echo "check_power_sources: PASS"

check-power-em:
	$(PYTHON) checks/power_em.py $(POWER_IR) --sources $(POWER_SOURCES)

# One more Metal1 segment at 0.5 mA, above the 0.44 mA that a 0.44 um rail may
# carry, must fail the check
check-power-em-fault:
	mkdir -p $(POWER_BUILD)/em_fault
	cp $(POWER_IR)/VDD.current.csv $(POWER_IR)/VSS.current.csv $(POWER_BUILD)/em_fault/
	echo "Metal1,100.0000,100.0000,Metal1,101.0000,100.0000,5.0e-04" >> $(POWER_BUILD)/em_fault/VDD.current.csv
	if $(PYTHON) checks/power_em.py $(POWER_BUILD)/em_fault --sources $(POWER_SOURCES); then \
	    echo "check_power_em passed a rail above its limit"; exit 1; fi
