# make check: the test of every landing, in order, stopping at the first
# failure. Each step's wall time goes to build/ci/steps.txt.

CI_BUILD = build/ci
CI_FLOW = $(CI_BUILD)/flow
CI_CONFIG ?= signoff/iqc.toml
CI_JOBS ?= 4
CI_STEPS = function handshake taps flow place-check equivalence early floorplan scan-shift

.PHONY: check $(addprefix ci-,$(CI_STEPS))

check:
	@mkdir -p $(CI_BUILD)
	@: > $(CI_BUILD)/steps.txt
	@passed=0; \
	for step in $(CI_STEPS); do \
	    echo "check: $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory ci-$$step; then result=pass; else result=FAIL; fi; \
	    printf "%-12s %-5s %5d s\n" $$step $$result $$(( $$(date +%s) - start )) >> $(CI_BUILD)/steps.txt; \
	    if [ $$result = FAIL ]; then \
	        cat $(CI_BUILD)/steps.txt; \
	        echo "check: $$passed passed, 1 failed"; \
	        exit 1; \
	    fi; \
	    passed=$$((passed + 1)); \
	done; \
	cat $(CI_BUILD)/steps.txt; \
	echo "check: $$passed passed, 0 failed"

ci-function:
	signoff run $(CI_CONFIG) -j $(CI_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/function

ci-handshake:
	$(MAKE) --no-print-directory -f tools/sim.mk sim-handshake BENCH_BUILD=$(CI_BUILD)/handshake

# Both tap counts build side by side, and -k lets each report its result
ci-taps:
	$(MAKE) --no-print-directory -k -j 2 -f tb/bench.mk bench-taps BENCH_BUILD=$(CI_BUILD)/taps BENCH_JOBS=$(CI_JOBS)

ci-flow:
	$(MAKE) --no-print-directory synth floorplan place FLOW_BUILD=$(CI_FLOW)

ci-place-check:
	$(MAKE) --no-print-directory check-place FLOW_BUILD=$(CI_FLOW) CHECKS_BUILD=$(CI_BUILD)/checks
	$(MAKE) --no-print-directory check-route-overflow-place FLOW_BUILD=$(CI_FLOW)

ci-equivalence:
	$(MAKE) --no-print-directory eqcheck FLOW_BUILD=$(CI_FLOW) EQ_BUILD=$(CI_BUILD)/eqcheck

ci-early:
	signoff run $(CI_CONFIG) -j $(CI_JOBS) --early $(CI_FLOW)/place/place.def --out $(CI_BUILD)/early

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan FLOW_BUILD=$(CI_FLOW)

ci-scan-shift:
	$(MAKE) --no-print-directory check-scan-shift FLOW_BUILD=$(CI_FLOW) CHECKS_BUILD=$(CI_BUILD)/checks
