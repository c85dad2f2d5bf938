# Generated parts of the documents: the pin tables from the abstract, the spare
# cell table and the floorplan picture from the final layout, and the tables of
# what changed in the views since a base release. They read whatever the flow
# build holds and never start a flow stage, so run them after make views.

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
    spare-table check-spare-table check-spare-table-fault view-changes view-changes-fault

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

# What changed in the hand-off views since a base release. BASE_VIEWS names
# its views folder and BASE_DEF its final DEF. Its sign-off report.json, its
# vectorless summary and its feed points are read where BASE_REPORT,
# BASE_VECTORLESS and BASE_SOURCES name them, and the tables mark them as not
# given otherwise. Those of the current build have defaults, which an empty
# value leaves out, and a file that is named but missing stops the target.
BASE_LABEL ?= base
CURRENT_LABEL ?= current
CURRENT_VIEWS ?= $(FLOW_BUILD)/views
CURRENT_DEF ?= $(FLOW_BUILD)/final/final.def
CURRENT_REPORT ?= build/signoff/iqc/report.json
CURRENT_VECTORLESS ?= $(EM_VECTORLESS_DIR)/vectorless.summary.txt
CURRENT_SOURCES ?= $(POWER_SOURCES)
VIEW_CHANGES ?= doc/view_changes.rst
VIEW_CHANGES_LIST ?= doc/view_changes_list.rst
view_changes_args = --$(2)-views $($(1)_VIEWS) --$(2)-def $($(1)_DEF) --$(2)-label '$($(1)_LABEL)' \
    $(if $($(1)_REPORT),--$(2)-report $($(1)_REPORT)) \
    $(if $($(1)_VECTORLESS),--$(2)-vectorless $($(1)_VECTORLESS)) \
    $(if $($(1)_SOURCES),--$(2)-sources $($(1)_SOURCES))

view-changes:
	@test -n "$(BASE_VIEWS)" -a -n "$(BASE_DEF)" || (echo "view-changes: BASE_VIEWS and BASE_DEF name no base release"; exit 1)
	$(PYTHON) flow/view_changes.py $(call view_changes_args,BASE,base) $(call view_changes_args,CURRENT,current) \
	    $(VIEW_CHANGES) $(VIEW_CHANGES_LIST)

# The current views against themselves, with the slow model cut off halfway,
# must stop the generator
VIEW_CHANGES_FAULT = $(DOC_BUILD)/view_changes_fault
view-changes-fault:
	rm -rf $(VIEW_CHANGES_FAULT)
	mkdir -p $(VIEW_CHANGES_FAULT)/views
	for file in $(CURRENT_VIEWS)/*.lef $(CURRENT_VIEWS)/*.lib $(CURRENT_VIEWS)/*.rpt; do \
	    ln -s $$(realpath $$file) $(VIEW_CHANGES_FAULT)/views/; \
	done
	rm $(VIEW_CHANGES_FAULT)/views/$(VIEW_CELL)_slow.lib
	head -c $$(( $$(stat -c %s $(CURRENT_VIEWS)/$(VIEW_CELL)_slow.lib) / 2 )) $(CURRENT_VIEWS)/$(VIEW_CELL)_slow.lib \
	    > $(VIEW_CHANGES_FAULT)/views/$(VIEW_CELL)_slow.lib
	if $(PYTHON) flow/view_changes.py --base-views $(CURRENT_VIEWS) --base-def $(CURRENT_DEF) --base-label base \
	    --current-views $(VIEW_CHANGES_FAULT)/views --current-def $(CURRENT_DEF) --current-label cut \
	    $(VIEW_CHANGES_FAULT)/view_changes.rst $(VIEW_CHANGES_FAULT)/view_changes_list.rst \
	    > $(VIEW_CHANGES_FAULT)/run.log 2>&1; \
	    then echo "view_changes passed a truncated model"; exit 1; fi
	grep "view_changes: FAIL .*unexpected end of file" $(VIEW_CHANGES_FAULT)/run.log

# Routed length of the window's write word and read data on a layout (the
# final one by default), and the widest span of a write word bit
WORD_DEF ?= $(DOC_DEF)
.PHONY: write-word-length
write-word-length:
	@mkdir -p $(DOC_BUILD)
	@WORD_DEF=$(WORD_DEF) WORD_OUT=$(DOC_BUILD)/write_word_nets.txt \
	    openroad -no_init -exit -threads 1 flow/write_word_nets.tcl > $(DOC_BUILD)/write_word_nets.log 2>&1 \
	    || (tail -5 $(DOC_BUILD)/write_word_nets.log; exit 1)
	@$(PYTHON) flow/def_wire_length.py $(WORD_DEF) $(DOC_BUILD)/write_word_nets.txt
