# Metal and active fill of both levels, after each level's GDS

.PHONY: fill-upper fill

# Fill one level's GDS into a new one, with its report, and write the
# level's database again beside it as the stage's own
# ($(1) level, $(2) GDS, $(3) DEF, $(4) macro LEF files, $(5) filled GDS)
define fill_level
	@mkdir -p $(dir $(5))logs $(dir $(5))reports
	@echo "Filling $(1)"
	@start=$$(date +%s); \
	$(PIN) python3 scripts/fill.py --threads $(THREADS) --gds $(2) --top $(1) --def $(3) \
	    $(foreach lef,$(4),--lef $(lef)) \
	    --report $(dir $(5))reports/fill.rpt $(5) > $(dir $(5))logs/fill.log 2>&1 \
	    || { tail -20 $(dir $(5))logs/fill.log; exit 1; }; \
	echo "fill $$(($$(date +%s) - start)) s" >> $(dir $(5))logs/times.txt
	@grep -E '^(layer|Activ|Metal|TopMetal|GatPoly|planned)' $(dir $(5))reports/fill.rpt | head -11
	@LEVEL=$(1) LEVEL_DIR=$(abspath $(dir $(5))) THREADS=$(THREADS) SDC_FILE= PLATFORM_DIR=$(PLATFORM_DIR) \
	UPPER_LEF=$(abspath $(filter %upper_bank.lef,$(4))) FINAL_DEF=$(abspath $(3)) FILL_DEF=$(abspath $(basename $(5)).def) \
	$(PIN) $(LAYOUT) flow/fill_database.tcl > $(dir $(5))logs/fill_database.log 2>&1 \
	    || { tail -20 $(dir $(5))logs/fill_database.log; exit 1; }
endef

$(UPPER)/fill.stamp: $(UPPER)/6_final.gds FORCE
	$(call stamp,$(UPPER)/6_final.gds $(UPPER)/6_final.def $(SRAM_LEFS) scripts/fill.py flow/fill_database.tcl)

$(UPPER)/6_filled.gds: $(UPPER)/fill.stamp
	$(call fill_level,upper_bank,$(UPPER)/6_final.gds,$(UPPER)/6_final.def,$(SRAM_LEFS),$@)

$(TOP)/fill.stamp: $(TOP)/6_final.gds FORCE
	$(call stamp,$(TOP)/6_final.gds $(TOP)/6_final.def $(SRAM_LEFS) $(UPPER)/views/upper_bank.lef scripts/fill.py flow/fill_database.tcl)

$(TOP)/6_filled.gds: $(TOP)/fill.stamp
	$(call fill_level,txb,$(TOP)/6_final.gds,$(TOP)/6_final.def,$(SRAM_LEFS) $(UPPER)/views/upper_bank.lef,$@)

# The fill stage writes each level's database again beside its GDS
$(UPPER)/6_filled.def: $(UPPER)/6_filled.gds
	@test -f $@

$(TOP)/6_filled.def: $(TOP)/6_filled.gds
	@test -f $@

fill-upper: $(UPPER)/6_filled.gds
fill: $(TOP)/6_filled.gds

# Timing with the fill. Each level is extracted twice with the same rules,
# without the fill and with its metal fill drawn as wires of a ground net,
# and both levels are timed flat on each pair in every mode at the slow and
# fast corners. Ground fill is the bound: floating fill adds less.
FILL_TIMING_OUT = $(BUILD)/checks/fill_timing
FILL_TIMING_CORNERS := slow fast

# Extract one level ($(1) level, $(2) DEF, $(3) shapes, $(4) 0 or 1, $(5) prefix)
define fill_extraction
{ echo "Extracting $(1) $(if $(filter 1,$(4)),with,without) the fill"; \
  LEVEL=$(1) LEVEL_DIR=$(abspath $(FILL_TIMING_OUT)) THREADS=$(THREADS) SDC_FILE= PLATFORM_DIR=$(PLATFORM_DIR) \
  UPPER_LEF=$(abspath $(UPPER)/views/upper_bank.lef) FINAL_DEF=$(2) WITH_FILL=$(4) FILL_SHAPES=$(3) \
  SPEF_PREFIX=$(5) $(PIN) $(LAYOUT) scripts/fill_parasitics.tcl > $(5).log 2>&1 \
  && grep -q '^Wrote ' $(5).log || { tail -5 $(5).log; false; }; }
endef

# The filled layouts are taken as built and not made here, so that a check
# never routes a level
.PHONY: fill-timing
fill-timing:
	@for file in $(UPPER)/6_filled.gds $(TOP)/6_filled.gds $(TOP)/6_final.def $(UPPER)/6_final.def; do \
	    if [ ! -s $$file ]; then echo "$$file is missing, so fill-timing cannot run: make fill first"; exit 1; fi; done
	@mkdir -p $(FILL_TIMING_OUT)
	$(PIN) python3 scripts/fill_shapes.py --gds $(UPPER)/6_filled.gds --top upper_bank $(FILL_TIMING_OUT)/upper_bank_fill.txt
	$(PIN) python3 scripts/fill_shapes.py --gds $(TOP)/6_filled.gds --top txb $(FILL_TIMING_OUT)/txb_fill.txt
	@$(foreach fill,0 1, \
	    $(call fill_extraction,upper_bank,$(UPPER)/6_final.def,$(FILL_TIMING_OUT)/upper_bank_fill.txt,$(fill),$(FILL_TIMING_OUT)/upper_bank_$(fill)) && \
	    $(call fill_extraction,txb,$(TOP)/6_final.def,$(FILL_TIMING_OUT)/txb_fill.txt,$(fill),$(FILL_TIMING_OUT)/txb_$(fill)) &&) true
	@status=0; \
	$(foreach fill,0 1,$(foreach corner,$(FILL_TIMING_CORNERS),$(foreach mode,$(CROSSCHECK_MODES), \
	    $(call flat_session,fill_timing,$(mode),$(corner),$(FILL_TIMING_OUT)/sessions_$(fill),$(mode)_$(corner), \
	        TOP_SPEF=$(abspath $(FILL_TIMING_OUT))/txb_$(fill)_$(corner).spef \
	        UPPER_SPEF=$(abspath $(FILL_TIMING_OUT))/upper_bank_$(fill)_$(corner).spef) || status=1;))) \
	python3 scripts/fill_timing_check.py $(FILL_TIMING_OUT)/sessions_0 $(FILL_TIMING_OUT)/sessions_1 \
	    --modes $(CROSSCHECK_MODES) --corners $(FILL_TIMING_CORNERS) --report $(FILL_TIMING_OUT)/fill_timing.rpt || status=1; \
	exit $$status

fill-timing: TOP_NETLIST = $(TOP)/6_final.v
fill-timing: UPPER_NETLIST = $(UPPER)/6_final.v

# Both checks on bad inputs, which must fail: the fill of the partition on a
# die of four times its area, where GatPoly, which gets no fill, falls under
# its minimum, and the timing check on a session whose hold slack with the
# fill is negative
FILL_FAULT_OUT = $(BUILD)/checks/fill_fault
FILL_DIE_SED := tests/cases/fill_die_doubled.sed
FILL_TIMING_SED := tests/cases/fill_timing_negative_hold.sed

.PHONY: check-fill-fault
check-fill-fault:
	@rm -rf $(FILL_FAULT_OUT) && mkdir -p $(FILL_FAULT_OUT)/with_fill
	@sed -f $(FILL_DIE_SED) $(UPPER)/6_final.def > $(FILL_FAULT_OUT)/die_doubled.def
	@if cmp -s $(UPPER)/6_final.def $(FILL_FAULT_OUT)/die_doubled.def; then echo "$(FILL_DIE_SED) changes nothing"; exit 1; fi
	@cp $(FILL_TIMING_OUT)/sessions_1/*.txt $(FILL_FAULT_OUT)/with_fill/
	@sed -i -f $(FILL_TIMING_SED) $(FILL_FAULT_OUT)/with_fill/func_fast.txt
	@if cmp -s $(FILL_TIMING_OUT)/sessions_1/func_fast.txt $(FILL_FAULT_OUT)/with_fill/func_fast.txt; then echo "$(FILL_TIMING_SED) changes nothing"; exit 1; fi
	@failed=0; \
	echo "Running the fill on a die of four times the partition's area, which must fail"; \
	if $(PIN) python3 scripts/fill.py --threads $(THREADS) --gds $(UPPER)/6_final.gds --top upper_bank \
	    --def $(FILL_FAULT_OUT)/die_doubled.def $(foreach lef,$(SRAM_LEFS),--lef $(lef)) \
	    --report $(FILL_FAULT_OUT)/die_doubled.rpt $(FILL_FAULT_OUT)/die_doubled.gds > $(FILL_FAULT_OUT)/die_doubled.log 2>&1; then \
	    echo "  die_doubled: passed, but must fail"; failed=1; \
	elif grep -q "^planned density outside the kit.s limits: .*GatPoly global" $(FILL_FAULT_OUT)/die_doubled.rpt; then \
	    echo "  die_doubled: fails with $$(tail -n 1 $(FILL_FAULT_OUT)/die_doubled.rpt | cut -c1-100)"; \
	else echo "  die_doubled: failed without the density line, see $(FILL_FAULT_OUT)/die_doubled.log"; failed=1; fi; \
	echo "Running the timing check on a negative hold slack with the fill, which must fail"; \
	if python3 scripts/fill_timing_check.py $(FILL_TIMING_OUT)/sessions_0 $(FILL_FAULT_OUT)/with_fill \
	    --modes $(CROSSCHECK_MODES) --corners $(FILL_TIMING_CORNERS) --report $(FILL_FAULT_OUT)/timing.rpt > /dev/null; then \
	    echo "  negative_hold: passed, but must fail"; failed=1; \
	elif grep -q "hold slack -0.0120 ns in func at fast with the fill" $(FILL_FAULT_OUT)/timing.rpt; then \
	    echo "  negative_hold: fails with hold slack -0.0120 ns in func at fast"; \
	else echo "  negative_hold: failed without naming the slack, see $(FILL_FAULT_OUT)/timing.rpt"; failed=1; fi; \
	if [ $$failed -ne 0 ]; then echo "check-fill-fault: FAIL"; exit 1; fi; \
	echo "check-fill-fault: pass, both checks fail on their bad inputs"

# Picture of the top's south-west corner with its fill, for the run records
.PHONY: picture-fill
picture-fill:
	$(PIN) python3 scripts/gds_picture.py $(TOP)/6_filled.gds runs/txb_fill_corner.png --window 0 0 150 100
