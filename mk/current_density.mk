# Current density on the supply grid

.PHONY: check-current check-current-fault

CURRENT_OUT ?= $(BUILD)/checks/current
SIGNOFF_OUT ?= $(BUILD)/signoff
DEF_txb ?= $(BUILD)/txb/6_filled.def
DEF_upper_bank ?= $(BUILD)/upper_bank/6_filled.def
PARTITION_LEF ?= $(BUILD)/upper_bank/views/upper_bank.lef
CURRENT_TIMEOUT ?= 300

# Cell and macro LEFs whose supply pins each level's rails reach
CURRENT_LEFS_upper_bank = $(CELL_LEF) $(SRAM_LEFS)
CURRENT_LEFS_txb = $(CELL_LEF) $(SRAM_LEFS) $(PARTITION_LEF)

# A grid with one Metal5 segment and one TopVia1 array over their limits,
# and a copy of its currents with a segment moved off the metal
CURRENT_FAULT_CASE := tests/cases/current_overload
CURRENT_FAULT_MESSAGES := 'FAIL VDD Metal5: ratio 1.250' 'FAIL VDD TopVia1: ratio 1.071'
CURRENT_STRAY_SED := tests/cases/current_stray_segment.sed
CURRENT_STRAY_MESSAGES := 'Metal5 segment (50.000, 25.000) to (90.000, 25.000) lies outside'

# Run the check ($(1) name, $(2) DEF, $(3) folder of the currents, $(4)
# LEFs, $(5) report, $(6) log, $(7) sign-off report.json, which must have
# judged the DEF, or empty). The run passes only when the script ends in time
# with exit 0 and its report ends in CHECK PASS.
define current_run
rm -f $(5); \
timeout $(CURRENT_TIMEOUT) $(PIN) python3 scripts/current_density.py --level $(1) --def $(2) --ir $(3) \
    $(if $(7),--signoff-report $(7)) --tech-lef $(TECH_LEF) $(foreach lef,$(4),--lef $(lef)) \
    --report $(5) 2>&1 | tee $(6); \
[ $${PIPESTATUS[0]} -eq 0 ] && [ "$$(tail -n 1 $(5) 2>/dev/null)" = "CHECK PASS" ]
endef

# Check both levels, so that one failure does not hide the other, and fail at the end
check-current:
	@mkdir -p $(CURRENT_OUT)
	@failed=""; \
	$(foreach level,upper_bank txb, \
	    echo "=== current density of $(level)"; \
	    { $(call current_run,$(level),$(DEF_$(level)),$(SIGNOFF_OUT)/$(level)/ir,$(CURRENT_LEFS_$(level)),$(CURRENT_OUT)/$(level).rpt,$(CURRENT_OUT)/$(level).log,$(SIGNOFF_OUT)/$(level)/report.json); } \
	        || failed="$$failed $(level)";) \
	if [ -n "$$failed" ]; then echo "check-current: FAIL in$$failed, reports in $(CURRENT_OUT)"; exit 1; fi; \
	echo "check-current: pass, reports in $(CURRENT_OUT)"

# Run the check on a bad input, which must fail and print every expected line
# ($(1) case, $(2) folder of the currents, $(3) expected lines, each quoted
# for the shell)
define current_must_fail
echo "Running the check on $(1), which must fail"; \
if ( $(call current_run,$(1),$(CURRENT_FAULT_CASE)/layout.def,$(2),,$(CURRENT_OUT)/fault/$(1).rpt,$(CURRENT_OUT)/fault/$(1).log,) ) > /dev/null; then \
    echo "  $(1): passed, but must fail"; failed=1; \
else \
    for line in $(3); do \
        if grep -qF -- "$$line" $(CURRENT_OUT)/fault/$(1).rpt; then echo "  $(1): fails with $$line"; \
        else echo "  $(1): no line '$$line' in $(CURRENT_OUT)/fault/$(1).rpt"; failed=1; fi; \
    done; \
fi;
endef

# The overload must fail on the limits alone, with every segment matched
check-current-fault:
	@mkdir -p $(CURRENT_OUT)/fault/stray
	@sed -f $(CURRENT_STRAY_SED) $(CURRENT_FAULT_CASE)/ir/VDD.current.csv > $(CURRENT_OUT)/fault/stray/VDD.current.csv
	@if cmp -s $(CURRENT_FAULT_CASE)/ir/VDD.current.csv $(CURRENT_OUT)/fault/stray/VDD.current.csv; then \
	    echo "$(CURRENT_STRAY_SED) changes nothing"; exit 1; fi
	@failed=0; \
	$(call current_must_fail,overload,$(CURRENT_FAULT_CASE)/ir,$(CURRENT_FAULT_MESSAGES)) \
	if grep -q '^ERROR' $(CURRENT_OUT)/fault/overload.rpt; then \
	    echo "  overload: fails on more than the limits: $$(grep -m1 '^ERROR' $(CURRENT_OUT)/fault/overload.rpt)"; failed=1; fi; \
	$(call current_must_fail,stray,$(CURRENT_OUT)/fault/stray,$(CURRENT_STRAY_MESSAGES)) \
	if [ $$failed -ne 0 ]; then echo "check-current-fault: FAIL"; exit 1; fi; \
	echo "check-current-fault: pass, the check fails on both bad inputs"
