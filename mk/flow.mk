# Implementation flow

.PHONY: synth-upper floorplan-upper place-upper spares-upper abstract-upper \
        synth floorplan scan pdn global-place place spares ci-flow \
        equivalence equivalence-upper equivalence-netlist check-floorplan check-floorplan-fail \
        check-floorplan-final check-floorplan-final-fail picture FORCE

# Remove a stage's result when its recipe fails, so that make never takes
# it for done
.DELETE_ON_ERROR:

PDK_LIB      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
CELL_LIB_SLOW := $(PDK_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_MASTERS := RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
    RM_IHPSG13_2P_512x16_c2_bm_bist
SRAM_LIBS_SLOW := $(foreach m,$(SRAM_MASTERS),$(PDK_LIB)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
SRAM_LEFS := $(foreach m,$(SRAM_MASTERS),$(PDK_LIB)/sg13g2_sram/lef/$(m).lef)
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# Pin every tool to THREADS CPUs, which CPU_SET can move
CPU_SET ?= 0-$(shell echo $$(($(THREADS) - 1)))
PIN := taskset -c $(CPU_SET)

RTL ?= $(sort $(wildcard rtl/*.sv))
comma := ,
UPPER := $(BUILD)/upper_bank
TOP := $(BUILD)/txb
CORNERS := slow typ fast

# Synthesis reads the functional mode, layout the flow's mode, which leaves
# scan_en free
SYNTH_SDC_upper_bank ?= constraints/upper_bank_func.sdc
SYNTH_SDC_txb ?= constraints/txb_func.sdc
SDC_upper_bank ?= constraints/upper_bank_flow.sdc
SDC_txb ?= constraints/txb_flow.sdc
SDC_ALL := $(wildcard constraints/*.sdc)

FLOW_COMMON := flow/settings.tcl flow/helpers.tcl flow/libraries.tcl $(TECH_LEF) $(CELL_LEF)
UPPER_VIEWS := $(UPPER)/abstract/upper_bank.lef $(foreach c,$(CORNERS),$(UPPER)/abstract/upper_bank_$(c).lib)

# Stamps

# Rewrite a stamp only when the content of its inputs, or the settings
# given as text, change, so that make redoes a stage for new content and
# not for new dates
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)); $(if $(2),echo '$(2)';) } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "Inputs of $(@F) changed"; fi
endef

# Run one layout stage of a level and keep its log and run time
define layout_stage
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "Running $(2) of $(1)"
	@start=$$(date +%s); \
	LEVEL=$(1) LEVEL_DIR=$(abspath $(BUILD)/$(1)) THREADS=$(THREADS) \
	SDC_FILE=$(abspath $(SDC_$(1))) NETLIST=$(abspath $(BUILD)/$(1)/synth/$(1).v) \
	UPPER_LEF=$(abspath $(UPPER)/abstract/upper_bank.lef) UPPER_LIB_DIR=$(abspath $(UPPER)/abstract) \
	PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(3) \
	$(PIN) $(LAYOUT) flow/$(2).tcl > $(BUILD)/$(1)/logs/$(2)$(3).log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/logs/$(2)$(3).log; exit 1; }; \
	echo "$(2)$(3) $$(($$(date +%s) - start)) s" >> $(BUILD)/$(1)/logs/times.txt
	@$(call check_layout_log,$(BUILD)/$(1)/logs/$(2)$(3).log) \
	    || { echo "$(2) of $(1): its log shows an error or a constraint that matches nothing"; exit 1; }
endef

# Synthesis

# Size the egress staging buffer by the top's parameter. Left empty, the
# RTL's default holds.
STAGING_DEPTH ?=
PARAMETERS_txb := $(if $(STAGING_DEPTH),STAGING_DEPTH=$(STAGING_DEPTH))
PARAMETERS_upper_bank :=

# $(1) level, $(2) partition views, $(3) boxes, $(4) folder if not the level's
define synthesis
	@mkdir -p $(or $(4),$(BUILD)/$(1))/synth $(or $(4),$(BUILD)/$(1))/logs
	@echo "Synthesizing $(1)"
	@rm -rf $(or $(4),$(BUILD)/$(1))/synth/stages $(or $(4),$(BUILD)/$(1))/synth/hints
	@start=$$(date +%s); \
	SYNTH_TOP=$(1) SYNTH_OUT=$(abspath $(or $(4),$(BUILD)/$(1))/synth) THREADS=$(THREADS) \
	SYNTH_SDC=$(abspath $(SYNTH_SDC_$(1))) SYNTH_LIBS="$(CELL_LIB_SLOW)" \
	SYNTH_MACRO_LIBS="$(SRAM_LIBS_SLOW) $(2)" TECH_LEF=$(TECH_LEF) \
	SYNTH_LEFS="$(CELL_LEF) $(SRAM_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_BLACKBOXES="$(3)" SYNTH_SOURCES="$(abspath $(RTL))" SYNTH_PARAMETERS="$(PARAMETERS_$(1))" \
	$(PIN) $(SYNTHESIZE) > $(or $(4),$(BUILD)/$(1))/logs/synth.log 2>&1 \
	    || { tail -30 $(or $(4),$(BUILD)/$(1))/logs/synth.log; exit 1; }; \
	echo "synth $$(($$(date +%s) - start)) s" >> $(or $(4),$(BUILD)/$(1))/logs/times.txt
	@grep -E '^(cells|registers|area|worst slack)' $(or $(4),$(BUILD)/$(1))/synth/results.rpt
endef

$(UPPER)/synth.stamp: FORCE
	$(call stamp,$(RTL) tools/synth.tcl tools/tools.mk $(SDC_ALL) $(SYNTH_SDC_upper_bank) $(TECH_LEF) $(CELL_LEF))

$(UPPER)/synth/upper_bank.v: $(UPPER)/synth.stamp
	$(call synthesis,upper_bank,,)

$(TOP)/synth.stamp: $(UPPER)/abstract/upper_bank_slow.lib FORCE
	$(call stamp,$(RTL) tools/synth.tcl tools/tools.mk $(SDC_ALL) $(SYNTH_SDC_txb) $(UPPER)/abstract/upper_bank_slow.lib \
	    $(TECH_LEF) $(CELL_LEF),$(PARAMETERS_txb))

$(TOP)/synth/txb.v: $(TOP)/synth.stamp
	$(call synthesis,txb,$(abspath $(UPPER)/abstract/upper_bank_slow.lib),upper_bank)

# Layout stages of a level

# $(1) level, $(2) views that the level reads
define level_stages
$(BUILD)/$(1)/floorplan.stamp: $(BUILD)/$(1)/synth/$(1).v $(2) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/floorplan.tcl flow/floorplan_$(1).tcl flow/pins_$(1).tcl $(FLOW_COMMON) $(SDC_ALL) $(SDC_$(1)))

$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/floorplan.stamp
	$$(call layout_stage,$(1),floorplan)

$(BUILD)/$(1)/scan.stamp: $(BUILD)/$(1)/1_floorplan.odb FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/scan_swap.tcl $(FLOW_COMMON) $(2))

$(BUILD)/$(1)/2_scan.odb: $(BUILD)/$(1)/scan.stamp
	$$(call layout_stage,$(1),scan_swap)

$(BUILD)/$(1)/pdn.stamp: $(BUILD)/$(1)/2_scan.odb FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/pdn.tcl flow/supply_taps.tcl $(FLOW_COMMON) $(2))

$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/pdn.stamp
	$$(call layout_stage,$(1),pdn)

$(BUILD)/$(1)/global.stamp: $(BUILD)/$(1)/3_pdn.odb FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/global_place.tcl flow/scan_stitch.tcl \
	    $(FLOW_COMMON) $(SDC_ALL) $(SDC_$(1)) $(2))

$(BUILD)/$(1)/4_global.odb: $(BUILD)/$(1)/global.stamp
	$$(call layout_stage,$(1),global_place)

$(BUILD)/$(1)/checks.stamp: $(BUILD)/$(1)/4_global.odb FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/checks.tcl $(FLOW_COMMON) $(SDC_ALL) $(SDC_$(1)) $(2))

$(BUILD)/$(1)/4_global.checked: $(BUILD)/$(1)/checks.stamp
	$$(call layout_stage,$(1),checks)
	@touch $$@

$(BUILD)/$(1)/place.stamp: $(BUILD)/$(1)/4_global.odb FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/detail_place.tcl $(FLOW_COMMON) $(SDC_ALL) $(SDC_$(1)) $(2))

$(BUILD)/$(1)/5_place.odb: $(BUILD)/$(1)/place.stamp
	$$(call layout_stage,$(1),detail_place)
	@cat $(BUILD)/$(1)/reports/place_wns.rpt

$(BUILD)/$(1)/spares.stamp: $(BUILD)/$(1)/5_place.odb FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/spares.tcl $(FLOW_COMMON) $(2))

$(BUILD)/$(1)/5_1_spares.odb: $(BUILD)/$(1)/spares.stamp
	$$(call layout_stage,$(1),spares)
	@grep -E '^(logic_cells|clusters|cells) ' $(BUILD)/$(1)/reports/spares.rpt
endef

$(eval $(call level_stages,upper_bank,))
$(eval $(call level_stages,txb,$(UPPER_VIEWS)))

# Partition abstract, one corner a session

$(UPPER)/abstract.stamp: $(UPPER)/5_place.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/abstract.tcl $(FLOW_COMMON) $(SDC_ALL) $(SDC_upper_bank))

$(UPPER)/abstract/upper_bank_%.lib: $(UPPER)/abstract.stamp
	$(call layout_stage,upper_bank,abstract,$*)

$(UPPER)/abstract/upper_bank.lef: $(UPPER)/abstract/upper_bank_slow.lib

# Targets

synth-upper: $(UPPER)/synth/upper_bank.v
floorplan-upper: $(UPPER)/1_floorplan.odb
place-upper: $(UPPER)/5_place.odb
spares-upper: $(UPPER)/5_1_spares.odb
abstract-upper: $(UPPER_VIEWS)
synth: $(TOP)/synth/txb.v
floorplan: $(TOP)/1_floorplan.odb
scan: $(TOP)/2_scan.odb
pdn: $(TOP)/3_pdn.odb
global-place: $(TOP)/4_global.odb
place: $(TOP)/5_place.odb
spares: $(TOP)/5_1_spares.odb

# CI runs the partition through its abstract and the top through global
# placement, then fails on unconstrained endpoints, unmatched constraints,
# illegal macros and open supplies at either level
ci-flow: $(UPPER)/4_global.checked $(TOP)/4_global.checked

# Equivalence of the last netlist of the flow with the RTL

EQ_STAGE ?= 5_place
EQ_LIBS = $(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)

define equivalence
	@rm -rf $(2)/equivalence && mkdir -p $(2)/equivalence/in
	$(call write_reference,$(1),$(3),$(2)/equivalence/in/reference.v,$(PARAMETERS_$(1)))
	python3 scripts/drop_ports.py --port scan_out $(2)/$(EQ_STAGE).v $(2)/equivalence/in/netlist.v
	cp -r $(2)/synth/hints $(2)/equivalence/in/hints
	$(call run_equivalence,$(1),$(4),$(realpath $(2))/equivalence,$(5))
endef

# Compare txb from reset. A staging depth that is not a power of two leaves
# pointer codes that no reset reaches, and there the RTL reads past the
# staging buffer's end.
equivalence: $(TOP)/$(EQ_STAGE).odb
	$(call equivalence,txb,$(TOP),upper_bank,clk_core$(comma) clk_reg,rst_core_n=0 rst_reg_n=0)

equivalence-upper: $(UPPER)/$(EQ_STAGE).odb
	$(call equivalence,upper_bank,$(UPPER),,clk)

# Compare the flow's netlist with the synthesized netlist, from the same reset.
# On release 2.3's RTL the comparison with the RTL above found no relation for
# the egress's packer registers within its budget and ended undecided, while
# this one decides in under a minute. The synthesized netlist is held to the
# RTL by sign-off's rtl check.
equivalence-netlist: $(TOP)/$(EQ_STAGE).odb
	@rm -rf $(TOP)/equivalence_netlist && mkdir -p $(TOP)/equivalence_netlist/in
	$(call write_reference,txb,upper_bank,$(TOP)/equivalence_netlist/in/rtl.v,$(PARAMETERS_txb))
	python3 scripts/drop_ports.py --port scan_out $(TOP)/synth/txb.v $(TOP)/equivalence_netlist/in/reference.v
	cp $(TOP)/equivalence_netlist/in/rtl.v.boxes $(TOP)/equivalence_netlist/in/reference.v.boxes
	python3 scripts/drop_ports.py --port scan_out $(TOP)/$(EQ_STAGE).v $(TOP)/equivalence_netlist/in/netlist.v
	cp -r $(TOP)/synth/hints $(TOP)/equivalence_netlist/in/hints
	$(call run_equivalence,txb,clk_core$(comma) clk_reg,$(realpath $(TOP))/equivalence_netlist,rst_core_n=0 rst_reg_n=0)

# Floorplan and scan targets on the placed design

CHECK_STAGE ?= 5_place

check-floorplan: $(TOP)/$(CHECK_STAGE).odb $(UPPER)/5_place.odb
	python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	    --lef $(TECH_LEF) --lef $(CELL_LEF) $(foreach lef,$(SRAM_LEFS),--lef $(lef)) \
	    --partition-lef $(UPPER)/abstract/upper_bank.lef \
	    --top $(TOP)/$(CHECK_STAGE).def --top-netlist $(TOP)/synth/txb.v \
	    --partition $(UPPER)/5_place.def --partition-netlist $(UPPER)/synth/upper_bank.v

# Show that the check fails on a design that breaks the targets
check-floorplan-fail:
	@if python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	    --lef $(TECH_LEF) --lef $(CELL_LEF) $(foreach lef,$(SRAM_LEFS),--lef $(lef)) \
	    --partition-lef tests/cases/floorplan_bad/upper_bank.lef \
	    --top tests/cases/floorplan_bad/txb.def --top-netlist tests/cases/floorplan_bad/txb.v \
	    --partition tests/cases/floorplan_bad/upper_bank.def \
	    --partition-netlist tests/cases/floorplan_bad/upper_bank.v; then \
	    echo "check_floorplan passed a design that breaks the targets"; exit 1; \
	else \
	    echo "check_floorplan failed on the bad case, as it must"; \
	fi

# Floorplan and scan targets on the final layouts

FLOORPLAN_LEFS = $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS),--lef $(lef))
FLOORPLAN_FINAL_INPUTS = $(TOP)/6_final.def $(UPPER)/6_final.def $(TOP)/synth/txb.v $(UPPER)/synth/upper_bank.v \
    $(UPPER)/views/upper_bank.lef
FLOORPLAN_FINAL_OUT = $(BUILD)/checks/floorplan_final

# $(1) final DEF of upper_bank
define check_floorplan_final
	$(PIN) python3 scripts/check_floorplan.py --final --settings flow/settings.tcl $(FLOORPLAN_LEFS) \
	    --partition-lef $(UPPER)/views/upper_bank.lef \
	    --top $(TOP)/6_final.def --top-netlist $(TOP)/synth/txb.v \
	    --partition $(1) --partition-netlist $(UPPER)/synth/upper_bank.v
endef

check-floorplan-final:
	@for file in $(FLOORPLAN_FINAL_INPUTS); do \
	    if [ ! -s $$file ]; then echo "$$file is missing, so check-floorplan-final cannot run"; exit 1; fi; done
	$(call check_floorplan_final,$(UPPER)/6_final.def)

# Copies of the partition's final layout, each with one fault and the
# message that the check must stop or fail with
FLOORPLAN_FINAL_FAULTS := rule no_rules fills keepout
FLOORPLAN_FINAL_MESSAGE_rule := non-default rule not understood: - CTS_NDR_0
FLOORPLAN_FINAL_MESSAGE_no_rules := missing NONDEFAULTRULES
FLOORPLAN_FINAL_MESSAGE_fills := fill not understood: - LAYER Metal2 RECT ( 1000 1000 )
FLOORPLAN_FINAL_MESSAGE_keepout := FAIL  no cell in a macro keep-out (1 found)

check-floorplan-final-fail:
	@for file in $(FLOORPLAN_FINAL_INPUTS); do \
	    if [ ! -s $$file ]; then echo "$$file is missing, so check-floorplan-final-fail cannot run"; exit 1; fi; done
	@mkdir -p $(FLOORPLAN_FINAL_OUT)
	@$(foreach fault,$(FLOORPLAN_FINAL_FAULTS), \
	    sed -f tests/cases/floorplan_final_$(fault).sed $(UPPER)/6_final.def > $(FLOORPLAN_FINAL_OUT)/$(fault).def; \
	    if cmp -s $(UPPER)/6_final.def $(FLOORPLAN_FINAL_OUT)/$(fault).def; then \
	        echo "floorplan_final_$(fault).sed changes nothing"; exit 1; fi; \
	    echo "Running check_floorplan on floorplan_final_$(fault), which must fail"; \
	    if $(call check_floorplan_final,$(FLOORPLAN_FINAL_OUT)/$(fault).def) > $(FLOORPLAN_FINAL_OUT)/$(fault).log 2>&1; then \
	        echo "  check_floorplan passed it"; exit 1; \
	    elif ! grep -qF '$(FLOORPLAN_FINAL_MESSAGE_$(fault))' $(FLOORPLAN_FINAL_OUT)/$(fault).log; then \
	        echo "  check_floorplan failed, but not on the fault ($(FLOORPLAN_FINAL_OUT)/$(fault).log)"; exit 1; fi; \
	    echo "  fails as it must: $$(grep -m1 -F '$(FLOORPLAN_FINAL_MESSAGE_$(fault))' $(FLOORPLAN_FINAL_OUT)/$(fault).log)";) true

# Layout picture of each level from its placed DEF

PICTURE_WIDTH ?= 1600
picture: $(TOP)/5_place.odb $(UPPER)/5_place.odb
	$(foreach level,upper_bank txb, \
	    LEVEL=$(level) LEVEL_DIR=$(abspath $(BUILD)/$(level)) THREADS=$(THREADS) SDC_FILE= \
	    PLATFORM_DIR=$(PLATFORM_DIR) UPPER_LEF=$(abspath $(UPPER)/abstract/upper_bank.lef) \
	    PICTURE_DEF=$(abspath $(BUILD)/$(level)/5_place.def) \
	    PICTURE=$(abspath $(BUILD)/$(level)/$(level)_place.png) PICTURE_WIDTH=$(PICTURE_WIDTH) \
	    QT_QPA_PLATFORM=offscreen $(PIN) openroad -no_splash -exit flow/picture.tcl \
	    > $(BUILD)/$(level)/logs/picture.log 2>&1 &&) true

FORCE:
