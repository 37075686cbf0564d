# Continuous integration

CI_OUT ?= $(BUILD)/ci
CI_CORES ?= $(THREADS)

# Checks of the testbench on each level. Add mutants to a level once every run of its testbench
# passes.
CI_CHECKS_upper_bank ?= lock,design,bench,coverage,mutants
CI_CHECKS_txb ?= lock,design,bench,coverage,mutants

# The databases that the flow places for the early constraint checks
UPPER_BANK_EARLY ?= $(BUILD)/upper_bank/5_place.def
TXB_EARLY ?= $(BUILD)/txb/4_global.def

CI_STEPS := ci-signoff-upper_bank ci-signoff-txb ci-flow equivalence-netlist ci-early-upper_bank ci-early-txb check-floorplan
CI_AFTER_FLOW := equivalence-netlist ci-early-upper_bank ci-early-txb check-floorplan

.PHONY: ci $(CI_STEPS)

# Run every step, so that one failure does not hide the next, and fail at the end. The steps
# after the flow read its databases, so they are counted as failed without a run when it fails.
ci:
	@passed=0; failed=0; failures=""; flow=ok; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    start=$$(date +%s); \
	    if [ $$flow = failed ] && echo " $(CI_AFTER_FLOW) " | grep -q " $$step "; then \
	        result="FAILED, not run because the flow failed"; \
	    elif $(MAKE) --no-print-directory $$step; then \
	        result=passed; \
	    else \
	        result=FAILED; \
	        if [ $$step = ci-flow ]; then flow=failed; fi; \
	    fi; \
	    case $$result in \
	        passed) passed=$$((passed + 1)) ;; \
	        *) failed=$$((failed + 1)); failures="$$failures $$step" ;; \
	    esac; \
	    echo "=== $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ $$failed -gt 0 ]; then echo "failed:$$failures"; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-signoff-upper_bank ci-signoff-txb: ci-signoff-%:
	signoff run signoff/$*.toml --only $(CI_CHECKS_$*) --out $(CI_OUT)/$* -j $(CI_CORES)

ci-early-upper_bank:
	signoff run signoff/upper_bank.toml --early $(UPPER_BANK_EARLY) --out $(CI_OUT)/upper_bank.early -j $(CI_CORES)

ci-early-txb:
	signoff run signoff/txb.toml --early $(TXB_EARLY) --out $(CI_OUT)/txb.early -j $(CI_CORES)
