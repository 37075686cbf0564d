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
	@start=$$(date +%s); $(2); status=$$?; \
	echo "$(1) $$(($$(date +%s) - start)) s$$([ $$status -eq 0 ] || echo ', failed')" | tee -a $(SIGNOFF_TIMES); \
	exit $$status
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
	$(MAKE) check-boundary checks crosscheck check-handoff check-current check-current-fault fill-timing check-fill-fault \
	    sim-sync-late sim-sync-late-fault sim-reg-ack-fault sim-fault-capture sim-fault-tail-lookup sim-fault-tail-mark sim-before-fix \
	    sim-fault-link-read sim-fault-release-join sim-fault-reset-port \
	    check-decap check-decap-fault droop check-floorplan-final check-floorplan-final-fail \
	    check-decap-abutment check-decap-abutment-fault check-reset-domains check-reset-domains-fault \
	    check-reset-domains-release-fault

# Supply pins of both levels against release 1.3's. The frozen check of
# sign-off compares signal pins and TopMetal2 wires, but not the shapes of
# supply pins, which are the top's sixteen taps and the partition's mesh.
BOUNDARY_OUT = $(BUILD)/checks/boundary
FAULT_boundary := tests/cases/supply_pin_moved.sed

.PHONY: check-boundary check-boundary-fault

check-boundary:
	@status=0; \
	$(foreach level,upper_bank txb, \
	    python3 scripts/supply_pins.py --level $(level) $(REFERENCE_DEF_$(level)) $(BUILD)/$(level)/6_filled.def || status=1;) \
	exit $$status
	@$(MAKE) --no-print-directory check-boundary-fault

# Move one of the partition's supply pins in a copy of the reference, which
# the check must find
check-boundary-fault:
	@mkdir -p $(BOUNDARY_OUT)
	@sed -f $(FAULT_boundary) $(REFERENCE_DEF_upper_bank) > $(BOUNDARY_OUT)/pin_moved.def
	@if cmp -s $(REFERENCE_DEF_upper_bank) $(BOUNDARY_OUT)/pin_moved.def; then \
	    echo "$(FAULT_boundary) changes nothing"; exit 1; fi
	@echo "Running the supply pin check on $(notdir $(FAULT_boundary)), which must fail"
	@if python3 scripts/supply_pins.py --level upper_bank $(BOUNDARY_OUT)/pin_moved.def $(BUILD)/upper_bank/6_filled.def \
	    > $(BOUNDARY_OUT)/pin_moved.log 2>&1; then \
	    echo "  supply pins passed a moved pin"; exit 1; \
	elif ! grep -q 'lost TopMetal2 (25.000, 870.000)' $(BOUNDARY_OUT)/pin_moved.log; then \
	    echo "  supply pins failed, but not on the moved pin ($(BOUNDARY_OUT)/pin_moved.log)"; exit 1; fi
	@echo "  fails as it must: $$(grep -m1 'lost' $(BOUNDARY_OUT)/pin_moved.log | sed 's/^ *//')"
