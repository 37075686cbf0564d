# Clock tree, routing, finishing, views, GDS and hand-off

.PHONY: cts-upper decap-upper route-upper final-upper views-upper gds-upper \
        cts decap route final views gds handoff picture-route

ROUTE_COMMON := $(FLOW_COMMON) flow/settings_route.tcl flow/timing.tcl
UPPER_ROUTED_VIEWS := $(UPPER)/views/upper_bank.lef $(foreach c,$(CORNERS),$(UPPER)/views/upper_bank_$(c).lib)
TOP_VIEWS := $(TOP)/views/txb.lef $(foreach c,$(CORNERS),$(TOP)/views/txb_$(c).lib) $(TOP)/views/txb.sdc

# The partition's views serve the top with the constraints that it was
# routed with, and the top hands off its functional mode
VIEW_SDC_upper_bank ?= $(SDC_upper_bank)
VIEW_SDC_txb ?= constraints/txb_func.sdc

KLAYOUT_TECH := $(PLATFORM_DIR)/sg13g2.lyt
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
SRAM_GDS := $(foreach m,$(SRAM_MASTERS),$(PDK_LIB)/sg13g2_sram/gds/$(m).gds)
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# Run one stage script of a level after placement and keep its log and run
# time ($(1) level, $(2) script, $(3) corner, $(4) extra environment, $(5)
# log name if not the script's and corner's)
define route_stage
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "Running $(or $(5),$(2)$(3)) of $(1)"
	@start=$$(date +%s); \
	LEVEL=$(1) LEVEL_DIR=$(abspath $(BUILD)/$(1)) THREADS=$(THREADS) \
	SDC_FILE=$(abspath $(SDC_$(1))) VIEW_SDC=$(abspath $(VIEW_SDC_$(1))) \
	UPPER_VIEW_DIR=$(abspath $(UPPER)/views) PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(3) $(4) \
	ROUTE_SHORT_EDGES='$(ROUTE_SHORT_EDGES)' ROUTE_ADJUSTED_EDGES='$(ROUTE_ADJUSTED_EDGES)' \
	$(PIN) $(LAYOUT) flow/$(2).tcl > $(BUILD)/$(1)/logs/$(or $(5),$(2)$(3)).log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/logs/$(or $(5),$(2)$(3)).log; exit 1; }; \
	echo "$(or $(5),$(2)$(3)) $$(($$(date +%s) - start)) s" >> $(BUILD)/$(1)/logs/times.txt
	@$(call check_layout_log,$(BUILD)/$(1)/logs/$(or $(5),$(2)$(3)).log) \
	    || { echo "$(2) of $(1): its log shows an error or a constraint that matches nothing"; exit 1; }
endef

# Stream a level's final DEF to GDS with its cells' and macros' layouts
# ($(1) level, $(2) extra LEF files, $(3) extra GDS files)
define stream_gds
	@echo "Streaming $(1) to GDS"
	@start=$$(date +%s); \
	$(PIN) python3 scripts/merge_gds.py --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) --lef $(CELL_LEF) $(foreach lef,$(SRAM_LEFS) $(2),--lef $(lef)) \
	    $(foreach gds,$(CELL_GDS) $(SRAM_GDS) $(3),--gds $(gds)) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' \
	    $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.gds > $(BUILD)/$(1)/logs/gds.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }; \
	echo "gds $$(($$(date +%s) - start)) s" >> $(BUILD)/$(1)/logs/times.txt
	@tail -1 $(BUILD)/$(1)/logs/gds.log
endef

# Stages of a level after placement
# $(1) level, $(2) views that the level reads
define route_stages
$(BUILD)/$(1)/cts.stamp: $(BUILD)/$(1)/5_1_spares.odb $(2) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/cts.tcl flow/clock_advance.tcl $(ROUTE_COMMON) $(SDC_ALL))

$(BUILD)/$(1)/6_1_cts.odb: $(BUILD)/$(1)/cts.stamp
	$$(call route_stage,$(1),cts)
	@cat $(BUILD)/$(1)/reports/cts_slack.rpt

$(BUILD)/$(1)/decap.stamp: $(BUILD)/$(1)/6_1_cts.odb FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/decap.tcl $(ROUTE_COMMON) $(2))

$(BUILD)/$(1)/6_1_1_decap.odb: $(BUILD)/$(1)/decap.stamp
	$$(call route_stage,$(1),decap)
	@cat $(BUILD)/$(1)/reports/decap.rpt

$(BUILD)/$(1)/route.stamp: $(BUILD)/$(1)/6_1_1_decap.odb FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/route.tcl flow/partition_antennas.tcl tools/tools.mk $(ROUTE_COMMON) $(SDC_ALL))

$(BUILD)/$(1)/6_3_route.odb: $(BUILD)/$(1)/route.stamp
	$$(call route_stage,$(1),route)
	@grep -h '^Routing:' $(BUILD)/$(1)/logs/route.log

$(BUILD)/$(1)/final.stamp: $(BUILD)/$(1)/6_3_route.odb FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/finish.tcl flow/clock_advance.tcl $(ROUTE_COMMON) $(SDC_ALL))

$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/final.stamp
	$$(call route_stage,$(1),finish)
	@cat $(BUILD)/$(1)/reports/final_slack.rpt

$(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.v: $(BUILD)/$(1)/6_final.odb
	@test -f $$@

$(BUILD)/$(1)/views.stamp: $(BUILD)/$(1)/6_final.odb FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/views.tcl $(ROUTE_COMMON) $(SDC_ALL))

$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/views.stamp
	$$(call route_stage,$(1),views,$$*)

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views/$(1)_slow.lib

$(BUILD)/$(1)/views/$(1).sdc: $(BUILD)/$(1)/views.stamp
	$$(call route_stage,$(1),views,slow,VIEW_CONSTRAINTS=1,constraints)
endef

$(eval $(call route_stages,upper_bank,))
$(eval $(call route_stages,txb,$(UPPER_ROUTED_VIEWS)))

$(UPPER)/6_final.gds: $(UPPER)/6_final.def scripts/merge_gds.py
	$(call stream_gds,upper_bank,,)

# The top takes the partition with its fill
$(TOP)/6_final.gds: $(TOP)/6_final.def $(UPPER)/6_filled.gds $(UPPER)/views/upper_bank.lef scripts/merge_gds.py
	$(call stream_gds,txb,$(UPPER)/views/upper_bank.lef,$(UPPER)/6_filled.gds)

# Targets

cts-upper: $(UPPER)/6_1_cts.odb
decap-upper: $(UPPER)/6_1_1_decap.odb
route-upper: $(UPPER)/6_3_route.odb
final-upper: $(UPPER)/6_final.odb
views-upper: $(UPPER_ROUTED_VIEWS)
gds-upper: $(UPPER)/6_final.gds
cts: $(TOP)/6_1_cts.odb
decap: $(TOP)/6_1_1_decap.odb
route: $(TOP)/6_3_route.odb
final: $(TOP)/6_final.odb
views: $(TOP_VIEWS)
gds: $(TOP)/6_final.gds

# Hand-off views of the top, gathered in one folder
HANDOFF := $(TOP)/handoff

handoff: $(TOP)/6_filled.gds $(TOP)/6_filled.def $(UPPER)/6_filled.def $(TOP_VIEWS) $(TOP)/6_final.v $(UPPER)/6_final.v
	@mkdir -p $(HANDOFF)
	cp $(TOP)/6_filled.gds $(HANDOFF)/txb.gds
	cp $(TOP)/views/txb.lef $(HANDOFF)/txb.lef
	$(foreach c,$(CORNERS),cp $(TOP)/views/txb_$(c).lib $(HANDOFF)/txb_$(c).lib &&) true
	cp $(TOP)/6_final.v $(HANDOFF)/txb.v
	cp $(UPPER)/6_final.v $(HANDOFF)/upper_bank.v
	$(foreach c,$(CORNERS),cp $(TOP)/6_final_$(c).spef $(HANDOFF)/txb_$(c).spef &&) true
	$(foreach c,$(CORNERS),cp $(UPPER)/6_final_$(c).spef $(HANDOFF)/upper_bank_$(c).spef &&) true
	cp $(TOP)/views/txb.sdc $(HANDOFF)/txb.sdc
	cp upf/txb.upf $(HANDOFF)/txb.upf
	python3 scripts/pin_order.py $(TOP)/6_final.def $(HANDOFF)/txb.pins
	@ls -l $(HANDOFF)
	@python3 scripts/gds_digest.py $(UPPER)/6_final.gds $(UPPER)/6_filled.gds \
	    $(TOP)/6_final.gds $(TOP)/6_filled.gds | tee $(HANDOFF)/checksums.txt

# Picture of the routed top
picture-route: $(TOP)/6_final.def
	LEVEL=txb LEVEL_DIR=$(abspath $(TOP)) THREADS=$(THREADS) SDC_FILE= PLATFORM_DIR=$(PLATFORM_DIR) \
	UPPER_LEF=$(abspath $(UPPER)/views/upper_bank.lef) \
	PICTURE_DEF=$(abspath $(TOP)/6_final.def) \
	PICTURE=$(abspath $(TOP)/txb_route.png) PICTURE_WIDTH=800 \
	QT_QPA_PLATFORM=offscreen $(PIN) openroad -no_splash -exit flow/picture.tcl \
	    > $(TOP)/logs/picture_route.log 2>&1

# Decap cells of both final layouts: each in its netlist, none over a macro
# or the partition, none near a spare cell
.PHONY: check-decap check-decap-fault
DECAP_SPARE_REACH := $(shell sed -n 's/^set decap_spare_reach *//p' flow/settings_route.tcl)
DECAP_LEFS = $(CELL_LEF) $(SRAM_LEFS) $(UPPER)/views/upper_bank.lef
DECAP_FAULT := tests/cases/decap_dropped.sed
DECAP_FAULT_OUT = $(BUILD)/checks/decap_fault

define check_decap
	python3 scripts/check_decap.py --def $(1) --netlist $(2) --spare-reach $(DECAP_SPARE_REACH) \
	    $(foreach lef,$(DECAP_LEFS),--lef $(lef))
endef

check-decap:
	@for file in $(UPPER)/6_final.def $(UPPER)/6_final.v $(TOP)/6_final.def $(TOP)/6_final.v; do \
	    if [ ! -s $$file ]; then echo "$$file is missing, so check-decap cannot run"; exit 1; fi; done
	$(call check_decap,$(UPPER)/6_final.def,$(UPPER)/6_final.v)
	$(call check_decap,$(TOP)/6_final.def,$(TOP)/6_final.v)

# Drop decap cells from a copy of the top netlist, as a netlist written
# without them would be, which the check must fail
check-decap-fault:
	@mkdir -p $(DECAP_FAULT_OUT)
	@sed -f $(DECAP_FAULT) $(TOP)/6_final.v > $(DECAP_FAULT_OUT)/txb.v
	@if cmp -s $(TOP)/6_final.v $(DECAP_FAULT_OUT)/txb.v; then echo "$(DECAP_FAULT) changes nothing"; exit 1; fi
	@echo "Running check_decap on a netlist without some decap cells, which must fail"
	@if $(call check_decap,$(TOP)/6_final.def,$(DECAP_FAULT_OUT)/txb.v) > $(DECAP_FAULT_OUT)/check.log 2>&1; then \
	    echo "check-decap-fault: FAIL, the check passed a netlist without decap cells"; exit 1; \
	elif grep -q '^ERROR: .* decap cells are missing from the netlist' $(DECAP_FAULT_OUT)/check.log; then \
	    echo "check-decap-fault: pass, $$(grep -m1 '^ERROR' $(DECAP_FAULT_OUT)/check.log)"; \
	else echo "check-decap-fault: FAIL, the check failed without naming the missing cells ($(DECAP_FAULT_OUT)/check.log)"; exit 1; fi

# Supply droop per tile of both levels, a first-order estimate from
# sign-off's power and static IR drop at the workload. Each level is also
# estimated with its decap cells left out, which must put a tile over the
# budget, so that the estimate is seen to respond to missing decap.
.PHONY: droop
DROOP_OUT = $(BUILD)/checks/droop
DROOP_BUDGET_MV := 60
DROOP_SRAMS := 1024x32 256x32 512x16
SIGNOFF_OUT ?= $(BUILD)/signoff

# Run the estimate ($(1) level, $(2) rail, $(3) more options, $(4) output stem)
define droop_run
	@python3 scripts/droop.py --def $(BUILD)/$(1)/6_final.def --spef $(BUILD)/$(1)/6_final_typ.spef \
	    --latency $(BUILD)/$(1)/reports/final_latency_fast.rpt \
	    --power $(SIGNOFF_OUT)/$(1)/power/instances.tsv --voltage-map $(SIGNOFF_OUT)/$(1)/ir/$(2).voltage.csv \
	    --spice $(PDK_LIB)/sg13g2_stdcell/spice/sg13g2_stdcell.spice \
	    --models $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/models/sg13g2_moslv_parm.lib \
	    --liberty $(PDK_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	    --sram-liberty $(foreach size,$(DROOP_SRAMS),$(PDK_LIB)/sg13g2_sram/lib/RM_IHPSG13_2P_$(size)_c2_bm_bist_typ_1p20V_25C.lib) \
	    --sram-lef $(foreach size,$(DROOP_SRAMS),$(PDK_LIB)/sg13g2_sram/lef/RM_IHPSG13_2P_$(size)_c2_bm_bist.lef) \
	    --sram-cdl $(foreach size,$(DROOP_SRAMS),$(PDK_LIB)/sg13g2_sram/cdl/RM_IHPSG13_2P_$(size)_c2_bm_bist.cdl) \
	    --rail $(2) --budget-mv $(DROOP_BUDGET_MV) --tiles $(DROOP_OUT)/$(4).tsv $(3) > $(DROOP_OUT)/$(4).txt
endef

droop:
	@mkdir -p $(DROOP_OUT)
	@status=0; \
	for run in "upper_bank VDD_SW upper_bank" "txb VDD txb --skip u_upper_bank"; do \
	    set -- $$run; level=$$1; rail=$$2; stem=$$3; shift 3; \
	    echo "Estimating the droop of $$level on $$rail"; \
	    $(MAKE) --no-print-directory droop-run DROOP_LEVEL=$$level DROOP_RAIL=$$rail DROOP_STEM=$$stem DROOP_MORE="$$*" || status=1; \
	    $(MAKE) --no-print-directory droop-run DROOP_LEVEL=$$level DROOP_RAIL=$$rail DROOP_STEM=$${stem}_without_decap \
	        DROOP_MORE="$$* --without-decap" || status=1; \
	    tail -n 3 $(DROOP_OUT)/$$stem.txt; \
	    if ! grep -q ' [1-9][0-9]* over $(DROOP_BUDGET_MV) mV' $(DROOP_OUT)/$${stem}_without_decap.txt; then \
	        echo "droop: FAIL, $$level without decap has no tile over the budget"; status=1; \
	    else echo "without decap: $$(grep '^tiles ' $(DROOP_OUT)/$${stem}_without_decap.txt)"; fi; \
	done; exit $$status

.PHONY: droop-run
droop-run:
	$(call droop_run,$(DROOP_LEVEL),$(DROOP_RAIL),$(DROOP_MORE),$(DROOP_STEM))

# Metal1 space and notch (M1.b) of each decap cell abutted to every cell of
# the kit's library, on both sides and in both orientations of each
.PHONY: check-decap-abutment check-decap-abutment-fault
CELL_GDS := $(PDK_LIB)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
DECAP_ABUTMENT_OUT = $(BUILD)/checks/decap_abutment

check-decap-abutment:
	@mkdir -p $(DECAP_ABUTMENT_OUT)
	@$(PIN) $(PYTHON_EXE) scripts/decap_abutment.py --gds $(CELL_GDS) 2>&1 | tee $(DECAP_ABUTMENT_OUT)/library.log; \
	exit $${PIPESTATUS[0]}

# Draw a library whose decap cells come within 0.12 um of a cell's Metal1,
# which the check must fail
check-decap-abutment-fault:
	@mkdir -p $(DECAP_ABUTMENT_OUT)
	@echo "Running decap_abutment on a planted pair 0.12 um apart, which must fail"
	@if $(PIN) $(PYTHON_EXE) scripts/decap_abutment.py --plant $(DECAP_ABUTMENT_OUT)/planted.gds \
	    > $(DECAP_ABUTMENT_OUT)/planted.log 2>&1; then \
	    echo "check-decap-abutment-fault: FAIL, the check passed the planted pair"; exit 1; \
	elif grep -q '^FAIL  sg13g2_decap_4 east of planted_cell (N/N): 1 M1.b markers' $(DECAP_ABUTMENT_OUT)/planted.log; then \
	    echo "check-decap-abutment-fault: pass, $$(grep -m1 '^FAIL' $(DECAP_ABUTMENT_OUT)/planted.log)"; \
	else echo "check-decap-abutment-fault: FAIL, the check failed without naming the pair ($(DECAP_ABUTMENT_OUT)/planted.log)"; exit 1; fi
