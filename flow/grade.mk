# Setup of a final layout at another core period, every endpoint grouped by
# the unit and kind of its worst path. Release 2.0's plan reads release 1.2's
# layout this way: GRADE_BUILD names the folder with its final/ and views/,
# and GRADE_CELL the cell name of those views (iqc before release 3.0).

GRADE_BUILD ?= $(FLOW_BUILD)
GRADE_CELL ?= $(VIEW_CELL)
GRADE_PERIOD ?= 6.667
GRADE_DIR ?= build/grade
GRADE_NAME ?= $(subst /,_,$(GRADE_BUILD))_$(GRADE_PERIOD)

.PHONY: grade-timing

grade-timing:
	mkdir -p $(GRADE_DIR)
	GRADE_DEF=$(GRADE_BUILD)/final/final.def GRADE_SPEF=$(GRADE_BUILD)/views/$(GRADE_CELL)_slow.spef \
	    GRADE_PERIOD=$(GRADE_PERIOD) GRADE_OUT=$(GRADE_DIR)/$(GRADE_NAME).txt \
	    $(REPORT_TOOL) -no_init -exit -threads $(FLOW_THREADS) flow/grade_timing.tcl > $(GRADE_DIR)/$(GRADE_NAME).log 2>&1 \
	    || (tail -20 $(GRADE_DIR)/$(GRADE_NAME).log; exit 1)
	$(PYTHON) flow/grade_timing.py $(GRADE_DIR)/$(GRADE_NAME).txt | tee $(GRADE_DIR)/$(GRADE_NAME).groups.txt
