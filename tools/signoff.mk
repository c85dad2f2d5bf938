# make signoff: the layout and its views rebuilt from a clean build,
# sign-off, then the project's own checks on the final layout. Every check
# runs, and the target fails when sign-off does not pass or any own check
# fails.

SIGNOFF_BUILD = build/signoff
SIGNOFF_CONFIG ?= signoff/iqc.toml
SIGNOFF_CHECKS = $(SIGNOFF_BUILD)/checks
SIGNOFF_LOGS = $(SIGNOFF_BUILD)/logs
SIGNOFF_SUMMARY = $(SIGNOFF_BUILD)/summary.txt
SIGNOFF_FINAL ?= $(FINAL_DIR)
SIGNOFF_VIEWS ?= $(VIEWS_DIR)
SIGNOFF_LAYOUT = CHECK_DEF=$(SIGNOFF_FINAL)/final.def CHECK_SPEF=$(SIGNOFF_VIEWS)/$(VIEW_CELL)_slow.spef

SIGNOFF_RUN ?= signoff run
SIGNOFF_JOBS ?= 8
# --record renews runs/signoff.csv
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-report signoff-checks

signoff:
	rm -rf $(FLOW_BUILD)
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory signoff-report

# Sign-off of the current build, then the own checks
signoff-report:
	@mkdir -p $(SIGNOFF_BUILD)
	@: > $(SIGNOFF_SUMMARY); \
	start=$$(date +%s); \
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_BUILD)/iqc > $(SIGNOFF_BUILD)/iqc.log 2>&1; \
	code=$$?; \
	verdict=$$(grep "^SIGNOFF " $(SIGNOFF_BUILD)/iqc.log | tail -1); \
	case "$$code $$verdict" in "0 SIGNOFF PASS"|"0 SIGNOFF PASS "*) result=pass ;; *) result=FAIL ;; esac; \
	printf "%-16s %-4s %5d s  %s\n" signoff $$result $$(( $$(date +%s) - start )) "$${verdict:-no verdict}" \
	    | tee -a $(SIGNOFF_SUMMARY); \
	$(MAKE) --no-print-directory signoff-checks; checks=$$?; \
	cat $(SIGNOFF_SUMMARY); \
	test $$result = pass -a $$checks -eq 0

# Own checks on the final netlist and layout, each with its result line
signoff-checks:
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	run() { \
	    name=$$1; pattern=$$2; shift 2; start=$$(date +%s); \
	    if "$$@" > $(SIGNOFF_LOGS)/$$name.log 2>&1; then result=pass; else result=FAIL; status=1; fi; \
	    line=$$(grep -E "$$pattern" $(SIGNOFF_LOGS)/$$name.log | tail -1); \
	    printf "%-16s %-4s %5d s  %s\n" $$name $$result $$(( $$(date +%s) - start )) "$${line:-no result line}" \
	        | tee -a $(SIGNOFF_SUMMARY); \
	}; \
	run check_floorplan "^check_floorplan:|FAIL" $(MAKE) --no-print-directory check-floorplan; \
	run route_overflow "^route_overflow: (PASS|FAIL)" $(MAKE) --no-print-directory check-route-overflow; \
	run scan_shift "^scan_shift:" $(MAKE) --no-print-directory check-scan-shift CHECKS_BUILD=$(SIGNOFF_CHECKS) \
	    SCAN_NETLIST=$(SIGNOFF_FINAL)/final.v SCAN_CHAINS=$(PLACE_DIR)/scan_chains.txt; \
	run four_state "^four_state" $(MAKE) --no-print-directory check-four-state CHECKS_BUILD=$(SIGNOFF_CHECKS) \
	    FOUR_STATE_NETLIST=$(SIGNOFF_FINAL)/final.v; \
	run loop_slack "^loop_slack:" env $(SIGNOFF_LAYOUT) \
	    $(CHECK_TOOL) -no_init -exit -threads 1 checks/loop_slack.tcl; \
	run insertion_delay "^insertion_delay: (PASS|FAIL)" $(MAKE) --no-print-directory check-insertion-delay \
	    CHECKS_BUILD=$(SIGNOFF_CHECKS) FINAL_DIR=$(SIGNOFF_FINAL) VIEWS_DIR=$(SIGNOFF_VIEWS); \
	run clock_balance "^clock_balance: (PASS|FAIL)" $(MAKE) --no-print-directory check-clock-balance \
	    CHECKS_BUILD=$(SIGNOFF_CHECKS) FINAL_DIR=$(SIGNOFF_FINAL) VIEWS_DIR=$(SIGNOFF_VIEWS); \
	run views "^check_views: (PASS|FAIL)$$" $(MAKE) --no-print-directory check-views VIEWS_DIR=$(SIGNOFF_VIEWS) \
	    FINAL_DIR=$(SIGNOFF_FINAL); \
	run chip_route "^chip_route: (PASS|FAIL)" $(MAKE) --no-print-directory chip-route \
	    CHIP_ROUTE_LEF=$(SIGNOFF_VIEWS)/$(VIEW_CELL).lef CHIP_ROUTE_BUILD=$(SIGNOFF_CHECKS)/chip_route; \
	run pin_table "^pin_table: (PASS|FAIL)" $(MAKE) --no-print-directory check-pin-table DOC_LEF=$(SIGNOFF_VIEWS)/$(VIEW_CELL).lef; \
	run spare_table "^spare_table: (PASS|FAIL)" $(MAKE) --no-print-directory check-spare-table \
	    DOC_DEF=$(SIGNOFF_FINAL)/final.def; \
	run power_sources "^check_power_sources:" $(MAKE) --no-print-directory check-power-sources \
	    POWER_DEF=$(SIGNOFF_FINAL)/final.def; \
	run power_em "^check_power_em: (PASS|FAIL)" $(MAKE) --no-print-directory check-power-em \
	    POWER_IR=$(SIGNOFF_BUILD)/iqc/ir; \
	run power_em_vectorless "^check_power_em: (PASS|FAIL)" $(MAKE) --no-print-directory power-em-vectorless \
	    EM_VECTORLESS_DEF=$(SIGNOFF_FINAL)/final.def; \
	run bench_long "^bench_long:" $(MAKE) --no-print-directory -f tb/bench.mk bench-long \
	    BENCH_BUILD=$(SIGNOFF_CHECKS)/tb; \
	run bench_taps "^bench_taps:" $(MAKE) --no-print-directory -f tb/bench.mk bench-taps \
	    BENCH_BUILD=$(SIGNOFF_CHECKS)/tb BENCH_JOBS=3; \
	run power_breakdown "^power_breakdown:" $(MAKE) --no-print-directory power-breakdown \
	    POWER_NETLIST=$(SIGNOFF_FINAL)/final.v POWER_BREAKDOWN_DEF=$(SIGNOFF_FINAL)/final.def; \
	exit $$status
