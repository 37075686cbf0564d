# Checks across both levels

.PHONY: crosscheck flat-timing level-skew ir-sum utilization crosscheck-fail-cases

CROSSCHECK_OUT ?= $(BUILD)/crosscheck
CROSSCHECK_MODES := func func_sw_off shift
CROSSCHECK_CASES := tests/cases/crosscheck
PARTITION_INSTANCE := u_upper_bank

# The timer of the flat sessions. OpenSTA reads the same scripts, several
# times slower (FLAT_TIMER="sta -no_splash -exit"). The hierarchical link of
# openroad leaves the nets at the partition's pins without parasitics, which
# the sessions count as a failure.
FLAT_TIMER ?= $(FLAT_TIMING)

# Sign-off outputs of each level, and the sign-off command's name of each corner
SIGNOFF_OUT ?= $(BUILD)/signoff
TOP_SIGNOFF ?= $(SIGNOFF_OUT)/txb
UPPER_SIGNOFF ?= $(SIGNOFF_OUT)/upper_bank
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C

# Final layouts, as signed off with their fill
TOP_FINAL_DEF ?= $(TOP)/6_filled.def
UPPER_FINAL_DEF ?= $(UPPER)/6_filled.def
UPPER_FINAL_LEF ?= $(UPPER)/views/upper_bank.lef

# Take a level's netlist and parasitics from its sign-off run once that run
# has finished on the current final layout, and from the flow's hand-off
# otherwise. A run empties its folder first, and its report keeps the hash
# of the layout that it judged. Each layout is hashed once, on first use.
judged = $(shell hash=$$(sha256sum < $(2) 2>/dev/null | cut -c1-64); \
    [ -n "$$hash" ] && grep -qs "$$hash" $(1)/report.json && echo yes)
TOP_JUDGED = $(eval TOP_JUDGED := $(call judged,$(TOP_SIGNOFF),$(TOP_FINAL_DEF)))$(TOP_JUDGED)
UPPER_JUDGED = $(eval UPPER_JUDGED := $(call judged,$(UPPER_SIGNOFF),$(UPPER_FINAL_DEF)))$(UPPER_JUDGED)
TOP_NETLIST ?= $(if $(TOP_JUDGED),$(TOP_SIGNOFF)/layout/final.v,$(HANDOFF)/txb.v)
UPPER_NETLIST ?= $(if $(UPPER_JUDGED),$(UPPER_SIGNOFF)/layout/final.v,$(HANDOFF)/upper_bank.v)
top_spef = $(or $(TOP_SPEF_$(1)),$(if $(TOP_JUDGED),$(TOP_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$(1)).spef,$(HANDOFF)/txb_$(1).spef))
upper_spef = $(or $(UPPER_SPEF_$(1)),$(if $(UPPER_JUDGED),$(UPPER_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$(1)).spef,$(HANDOFF)/upper_bank_$(1).spef))

# Run one flat session and print its slacks ($(1) script, $(2) mode, $(3)
# corner, $(4) report folder, $(5) name of its summary and log, $(6) extra
# environment)
define flat_session
{ echo "Running $(subst _, ,$(1)) for $(2) at $(3)"; \
  mkdir -p $(4); rm -f $(4)/$(5).txt; \
  LEVEL=txb LEVEL_DIR=$(abspath $(TOP)) THREADS=$(THREADS) SDC_FILE= PLATFORM_DIR=$(PLATFORM_DIR) \
  CORNER=$(3) MODE=$(2) MODE_SDC=constraints/txb_$(2).sdc PARTITION_INSTANCE=$(PARTITION_INSTANCE) \
  REPORT_DIR=$(abspath $(4)) TOP_NETLIST=$(TOP_NETLIST) UPPER_NETLIST=$(UPPER_NETLIST) \
  TOP_SPEF=$(call top_spef,$(3)) UPPER_SPEF=$(call upper_spef,$(3)) $(6) \
  $(PIN) $(FLAT_TIMER) scripts/$(1).tcl > $(4)/$(5).log 2>&1 \
  && $(call check_layout_log,$(4)/$(5).log) \
  && { grep -E '^(setup|hold|boundary|latency clk_core registers) ' $(4)/$(5).txt | sed 's/^/  /'; true; } \
  || { tail -3 $(4)/$(5).log; echo "  $(2) at $(3) did not finish, see $(4)/$(5).log"; false; }; }
endef

# Flat timing of every mode at every corner
FLAT_OUT = $(CROSSCHECK_OUT)/flat_timing

flat-timing:
	@echo "Flat timing of $(TOP_NETLIST) with $(UPPER_NETLIST) in $(PARTITION_INSTANCE)"
	@status=0; \
	$(foreach corner,$(CORNERS),$(foreach mode,$(CROSSCHECK_MODES), \
	    $(call flat_session,flat_timing,$(mode),$(corner),$(FLAT_OUT),$(mode)_$(corner)) || status=1;)) \
	python3 scripts/flat_timing_check.py $(FLAT_OUT) --modes $(CROSSCHECK_MODES) --corners $(CORNERS) || status=1; \
	exit $$status

# Clock latency and SRAM advance at every corner, in the functional mode
SKEW_OUT = $(CROSSCHECK_OUT)/level_skew

level-skew:
	@echo "Clock latency of $(TOP_NETLIST) with $(UPPER_NETLIST) in $(PARTITION_INSTANCE)"
	@status=0; \
	$(foreach corner,$(CORNERS), \
	    $(call flat_session,level_skew,func,$(corner),$(SKEW_OUT),skew_$(corner)) || status=1;) \
	python3 scripts/level_skew_check.py $(SKEW_OUT) --corners $(CORNERS) || status=1; \
	exit $$status

# Static IR drop of each rail over both levels, from the sign-off reports
ir-sum:
	@echo "Summing the static IR drop of $(TOP_SIGNOFF) and $(UPPER_SIGNOFF)"
	@python3 scripts/ir_sum.py --top $(TOP_SIGNOFF) --partition $(UPPER_SIGNOFF) --instance $(PARTITION_INSTANCE) \
	    --top-def $(TOP_FINAL_DEF) --partition-def $(UPPER_FINAL_DEF)

# Utilization and pin sides of the final layouts
UTILIZATION_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(UPPER_FINAL_LEF)

utilization:
	@python3 scripts/utilization.py $(foreach lef,$(UTILIZATION_LEFS),--lef $(lef)) \
	    --top $(TOP_FINAL_DEF) --partition $(UPPER_FINAL_DEF)

# Run every check, so that one failure does not hide the next, and fail at the end
CROSSCHECK_STEPS := flat-timing level-skew ir-sum utilization

crosscheck:
	@passed=0; failed=0; failures=""; \
	for step in $(CROSSCHECK_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "crosscheck: FAIL in$$failures"; else echo "crosscheck: PASS"; fi; \
	echo "crosscheck: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Bad inputs

# Run a check on a bad input. It must fail and print every expected line
# ($(1) name, $(2) what is wrong, $(3) command, $(4) expected lines, each
# quoted for the shell).
define expect_failure
echo "Case $(1): $(2)"; \
if $(3) > $(CASES_OUT)/$(1).log 2>&1; then \
    echo "  passed, but must fail"; failed=$$((failed + 1)); \
else \
    missing=0; \
    for line in $(4); do \
        if grep -q -- "$$line" $(CASES_OUT)/$(1).log; then echo "  failed with: $$line"; \
        else echo "  no line: $$line"; missing=1; fi; \
    done; \
    if [ $$missing -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
fi;
endef

CASES_OUT = $(CROSSCHECK_OUT)/cases
CASE_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(CROSSCHECK_CASES)/utilization/upper_bank.lef

crosscheck-fail-cases:
	@mkdir -p $(CASES_OUT)
	@passed=0; failed=0; \
	$(call expect_failure,flat_timing_summaries,a hold violation and summaries cut short, \
	    python3 scripts/flat_timing_check.py $(CROSSCHECK_CASES)/flat_timing --modes func shift --corners slow fast, \
	    'func at fast: hold WNS -0.042' 'shift_slow.txt: the hold line is absent' \
	    "shift_fast.txt:3: cannot parse" 'func_slow.txt: no summary') \
	$(call expect_failure,flat_timing_input,a missing parasitics file, \
	    $(call flat_session,flat_timing,func,slow,$(CASES_OUT)/flat_timing_input,func_slow,TOP_SPEF=$(CROSSCHECK_CASES)/absent.spef), \
	    'input TOP_SPEF is missing' 'func at slow did not finish') \
	$(call expect_failure,level_skew,a short SRAM advance and a summary without the SRAM pins, \
	    python3 scripts/level_skew_check.py $(CROSSCHECK_CASES)/level_skew --corners slow fast, \
	    'slow: u_lower_bank.u_slice2.u_macro is clocked 0.940 ns ahead' 'slow: 11 SRAMs found' \
	    'fast: 3 register or SRAM clock pins without a clock' 'no latency of clk_core at the sram') \
	$(call expect_failure,ir_sum_over,VDD_SW over the shared limit, \
	    python3 scripts/ir_sum.py --top $(CROSSCHECK_CASES)/ir_over/txb --partition $(CROSSCHECK_CASES)/ir_over/upper_bank, \
	    'VDD_SW drops 19.800 mV over both levels') \
	$(call expect_failure,ir_sum_missing,a report without its drop figure and a level without a report, \
	    python3 scripts/ir_sum.py --top $(CROSSCHECK_CASES)/ir_missing/txb --partition $(CROSSCHECK_CASES)/ir_missing/upper_bank, \
	    'has no figure ir_drop_mv' 'upper_bank/report.json is missing') \
	$(call expect_failure,ir_sum_stale,a report on another layout than the final one, \
	    python3 scripts/ir_sum.py --top $(CROSSCHECK_CASES)/ir_over/txb --partition $(CROSSCHECK_CASES)/ir_over/upper_bank \
	        --partition-def $(CROSSCHECK_CASES)/utilization/upper_bank.def, \
	    'upper_bank/report.json judged another layout') \
	$(call expect_failure,utilization,a port off its edge and an oversized core, \
	    python3 scripts/utilization.py $(foreach lef,$(CASE_LEFS),--lef $(lef)) \
	        --top $(CROSSCHECK_CASES)/utilization/txb.def --partition $(CROSSCHECK_CASES)/utilization/upper_bank.def, \
	    'ports s_axis_.\* off the west edge (1): s_axis_tvalid' 'below the outline target' \
	    'partition ports off the west edge (1): bist_enable') \
	$(call expect_failure,utilization_section,a layout without its pins, \
	    python3 scripts/utilization.py $(foreach lef,$(CASE_LEFS),--lef $(lef)) \
	        --top $(CROSSCHECK_CASES)/utilization/txb.def --partition $(CROSSCHECK_CASES)/utilization/no_pins.def, \
	    'section PINS is absent') \
	echo "crosscheck-fail-cases: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
