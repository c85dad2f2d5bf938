# Implementation stages live in tools/flow.mk
include tools/flow.mk
