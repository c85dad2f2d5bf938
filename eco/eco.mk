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
