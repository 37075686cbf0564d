# Release build and sign-off

.PHONY: signoff signoff-upper signoff-top checks-release

# Sign-off of each level in a folder of its own. The top's run finds the
# partition's run through SIGNOFF_OUT. Give SIGNOFF_FLAGS=--record to renew
# runs/signoff.csv, or --release.
SIGNOFF_FLAGS ?=
SIGNOFF_TIMES = $(SIGNOFF_OUT)/times.txt

# Run one step of the release build and keep its run time ($(1) name,
# $(2) command)
define release_step
	@mkdir -p $(SIGNOFF_OUT)
	@echo "=== $(1)"
	@start=$$(date +%s); $(2) || exit 1; \
	echo "$(1) $$(($$(date +%s) - start)) s" | tee -a $(SIGNOFF_TIMES)
endef

signoff-upper:
	$(call release_step,signoff upper_bank,$(PIN) signoff run signoff/upper_bank.toml \
	    --out $(SIGNOFF_OUT)/upper_bank -j $(THREADS) $(SIGNOFF_FLAGS))

signoff-top:
	$(call release_step,signoff txb,$(PIN) signoff run signoff/txb.toml \
	    --out $(SIGNOFF_OUT)/txb -j $(THREADS) -D signoff_out=$(SIGNOFF_OUT) $(SIGNOFF_FLAGS))

# Build both levels of the RTL through the whole flow to their filled GDS
# and hand-off views, rebuild release 1.3 for the boundary, sign off the
# partition and then the top, and run the project's own checks on them
signoff:
	@mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_TIMES)
	$(call release_step,flow,$(MAKE) --no-print-directory handoff)
	$(call release_step,reference,$(MAKE) --no-print-directory reference)
	@$(MAKE) --no-print-directory signoff-upper
	@$(MAKE) --no-print-directory signoff-top
	$(call release_step,checks,$(MAKE) --no-print-directory checks-release)

# The project's own checks on the final netlists, parasitics, views and
# filled layouts of both levels
checks-release:
	$(MAKE) checks crosscheck check-handoff check-current check-current-fault fill-timing check-fill-fault

