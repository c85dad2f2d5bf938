# Generated parts of the documents: the pin tables from the abstract, the spare
# cell table and the floorplan picture from the final layout. They read
# whatever the flow build holds and never start a flow stage, so run them after
# make views.

FLOW_BUILD ?= build/flow
DOC_BUILD ?= build/docs
PYTHON ?= python3
DOC_LEF ?= $(FLOW_BUILD)/views/$(VIEW_CELL).lef
DOC_DEF ?= $(FLOW_BUILD)/final/final.def
DOC_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
DOC_CELL_LEFS = $(DOC_PLATFORM)/lef/sg13g2_stdcell.lef \
    $(DOC_PLATFORM)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef $(DOC_PLATFORM)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
PICTURE_WIDTH ?= 1600
# A list of cells to mark in the picture, one name a line (none by default)
DOC_MARKS ?=

.PHONY: pin-table check-pin-table check-pin-table-fault layout-picture \
    spare-table check-spare-table check-spare-table-fault

pin-table:
	$(PYTHON) flow/pin_table.py $(DOC_LEF) doc/pins.rst

check-pin-table:
	$(PYTHON) flow/pin_table.py --check $(DOC_LEF) doc/pins.rst

# One pin of the abstract moved by 0.48 um must fail the check
check-pin-table-fault:
	mkdir -p $(DOC_BUILD)
	awk '/^  PIN dec_i\[0\]$$/ {inside = 1} inside && $$1 == "RECT" {$$3 += 0.48; $$5 += 0.48; inside = 0} {print}' \
	    $(DOC_LEF) > $(DOC_BUILD)/moved_pin.lef
	! cmp -s $(DOC_LEF) $(DOC_BUILD)/moved_pin.lef
	if $(PYTHON) flow/pin_table.py --check $(DOC_BUILD)/moved_pin.lef doc/pins.rst; \
	    then echo "check-pin-table passed a moved pin"; exit 1; fi

spare-table:
	$(PYTHON) flow/spare_table.py $(addprefix --lef ,$(DOC_CELL_LEFS)) $(DOC_DEF) doc/spares.rst

check-spare-table:
	$(PYTHON) flow/spare_table.py --check $(addprefix --lef ,$(DOC_CELL_LEFS)) $(DOC_DEF) doc/spares.rst

# One spare cell moved by a site must fail the check
check-spare-table-fault:
	mkdir -p $(DOC_BUILD)
	awk '!moved && /^ *- spare_.* PLACED \( / {match($$0, /PLACED \( [0-9]+/); \
	    x = substr($$0, RSTART + 9, RLENGTH - 9); sub(/PLACED \( [0-9]+/, "PLACED ( " x + 480); moved = 1} {print}' \
	    $(DOC_DEF) > $(DOC_BUILD)/moved_spare.def
	! cmp -s $(DOC_DEF) $(DOC_BUILD)/moved_spare.def
	if $(PYTHON) flow/spare_table.py --check $(addprefix --lef ,$(DOC_CELL_LEFS)) $(DOC_BUILD)/moved_spare.def doc/spares.rst; \
	    then echo "check-spare-table passed a moved spare cell"; exit 1; fi

layout-picture:
	mkdir -p $(DOC_BUILD)
	klayout -zz -rd in_def=$(DOC_DEF) -rd lefs='$(DOC_CELL_LEFS)' -rd out_png=doc/layout.png -rd width=$(PICTURE_WIDTH) \
	    $(if $(DOC_MARKS),-rd marks=$(DOC_MARKS)) \
	    -r flow/layout_picture.py > $(DOC_BUILD)/layout_picture.log 2>&1 \
	    || (cat $(DOC_BUILD)/layout_picture.log; exit 1)
	cat $(DOC_BUILD)/layout_picture.log
