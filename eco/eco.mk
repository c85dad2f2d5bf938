# Release 1.2 is release 1.1's layout with a metal-only change. The frozen RTL
# in rtl/ stays as it is, so that make rebuilds 1.1's layout; the change is
# eco/rtl_1_2.patch, applied here to a copy. A file of the copy is written
# only when its content changes.
ECO_BUILD ?= build/eco12
ECO_RTL_DIR = $(ECO_BUILD)/rtl
ECO_RTL_FILES = $(addprefix $(ECO_BUILD)/,$(sort $(wildcard rtl/*.sv)))

.PHONY: eco-rtl
eco-rtl:
	rm -rf $(ECO_BUILD)/patched
	mkdir -p $(ECO_BUILD)/patched $(ECO_RTL_DIR)
	cp -r rtl $(ECO_BUILD)/patched/
	patch -p1 -s -d $(ECO_BUILD)/patched < eco/rtl_1_2.patch
	@for file in $(ECO_BUILD)/patched/rtl/*.sv; do \
	    cmp -s $$file $(ECO_RTL_DIR)/$$(basename $$file) || cp $$file $(ECO_RTL_DIR)/; \
	done
	@for file in $(ECO_RTL_DIR)/*.sv; do \
	    test -f $(ECO_BUILD)/patched/rtl/$$(basename $$file) || rm $$file; \
	done
	rm -rf $(ECO_BUILD)/patched

# Record of the ECO: spares used, cells and nets changed, wire added. It
# reads what the ECO stage wrote, so run it after make eco-gds.
ECO_RECORD = doc/eco_1_2.rst
ECO_RECORD_INPUTS = $(ECO_BUILD)/layout/changes.txt $(ECO_BUILD)/layout/nets.txt $(ECO_BUILD)/final/final.def
PYTHON ?= python3

.PHONY: eco-record check-eco-record check-eco-record-fault

eco-record:
	$(PYTHON) eco/eco_record.py $(ECO_RECORD_INPUTS) $(ECO_RECORD)

check-eco-record:
	$(PYTHON) eco/eco_record.py --check $(ECO_RECORD_INPUTS) $(ECO_RECORD)

# A pin move left out of the list must fail the check
check-eco-record-fault:
	mkdir -p $(ECO_BUILD)/faults
	sed '1d' $(ECO_BUILD)/layout/changes.txt > $(ECO_BUILD)/faults/changes.txt
	if $(PYTHON) eco/eco_record.py --check $(ECO_BUILD)/faults/changes.txt $(wordlist 2,3,$(ECO_RECORD_INPUTS)) \
	    $(ECO_RECORD); then echo "check-eco-record passed a record with a pin move left out"; exit 1; fi

# Grid ECO of release 1.2 on a routed DEF, and the GDS of the result, for the
# checks that read files (power-em-vectorless with EM_VECTORLESS_DEF, and
# sign-off with its [files] on both outputs)
GRID_EM_DIR ?= $(ECO_BUILD)/grid_em
GRID_EM_DEF_IN ?= $(FINAL_DIR)/final.def
GRID_EM_DEF_OUT ?= $(GRID_EM_DIR)/grid_em.def
GRID_EM_GDS_OUT ?= $(GRID_EM_DIR)/grid_em.gds

.PHONY: grid-em-def
grid-em-def:
	mkdir -p $(GRID_EM_DIR) $(dir $(GRID_EM_DEF_OUT)) $(dir $(GRID_EM_GDS_OUT))
	GRID_EM_DEF_IN=$(GRID_EM_DEF_IN) GRID_EM_DEF_OUT=$(GRID_EM_DEF_OUT) \
	    $(REPORT_TOOL) -no_init -exit -threads $(FLOW_THREADS) eco/grid_em_def.tcl > $(GRID_EM_DIR)/grid_em.log 2>&1 \
	    || (tail -20 $(GRID_EM_DIR)/grid_em.log; exit 1)
	grep "^grid_em:" $(GRID_EM_DIR)/grid_em.log
	klayout -zz -rd in_def=$(GRID_EM_DEF_OUT) -rd out_gds=$(GRID_EM_GDS_OUT) \
	    -rd platform=$(PLATFORM_DIR) -rd lefs='$(GDS_LEFS)' -rd gds_files='$(GDS_CELLS)' -r flow/gds.py
