# Implementation stages and hand-off views live in tools/flow.mk

# Cell name of the hand-off views, kept in flow/settings.tcl with the layout's
# other settings
VIEW_CELL := $(shell sed -n 's/^set view_cell \([A-Za-z0-9_]*\)$$/\1/p' flow/settings.tcl)
ifneq ($(words $(VIEW_CELL)),1)
$(error flow/settings.tcl must set view_cell once)
endif

include tools/flow.mk
include tools/equivalence.mk
include tools/checks.mk
include tools/ci.mk
include tools/signoff.mk
include flow/doc.mk
include flow/power.mk
include flow/grade.mk
include tools/power.mk
include tools/lockstep.mk
include flow/layouts.mk
