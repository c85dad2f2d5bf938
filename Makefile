# Implementation stages and hand-off views live in tools/flow.mk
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
