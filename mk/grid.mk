# Release 1.3: the partition owns its TopMetal2 mesh

.PHONY: grid-upper grid-top grid grid-handoff

GRID := $(BUILD)/grid
GRID_UPPER := $(GRID)/upper_bank
GRID_TOP := $(GRID)/txb
GRID_HANDOFF := $(GRID_TOP)/handoff
GRID_UPPER_VIEWS := $(GRID_UPPER)/views
GRID_UPPER_LEF := $(GRID_UPPER_VIEWS)/upper_bank.lef

# Run a stage script of the change on one level and keep its log
# ($(1) level, $(2) script, $(3) extra environment)
define grid_stage
	@mkdir -p $(GRID)/$(1)/logs
	@echo "Running $(notdir $(2)) on $(1)"
	@start=$$(date +%s); \
	LEVEL=$(1) LEVEL_DIR=$(abspath $(GRID)/$(1)) THREADS=$(THREADS) SDC_FILE= PLATFORM_DIR=$(PLATFORM_DIR) $(3) \
	$(PIN) $(LAYOUT) $(2).tcl > $(GRID)/$(1)/logs/grid.log 2>&1 \
	    || { tail -30 $(GRID)/$(1)/logs/grid.log; exit 1; }; \
	echo "grid $$(($$(date +%s) - start)) s" >> $(GRID)/$(1)/logs/times.txt
	@$(call check_layout_log,$(GRID)/$(1)/logs/grid.log) \
	    || { echo "$(2): its log shows an error"; exit 1; }
	@grep -E '^(Partition|Abstract)' $(GRID)/$(1)/logs/grid.log
endef

# Stream a level of the change to GDS ($(1) DEF, $(2) GDS, $(3) extra LEF
# files, $(4) extra GDS files)
define grid_gds
	@echo "Streaming $(2)"
	@$(PIN) python3 scripts/merge_gds.py --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) --lef $(CELL_LEF) $(foreach lef,$(SRAM_LEFS) $(3),--lef $(lef)) \
	    $(foreach gds,$(CELL_GDS) $(SRAM_GDS) $(4),--gds $(gds)) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' \
	    $(1) $(2) > $(dir $(2))logs/gds.log 2>&1 \
	    || { tail -20 $(dir $(2))logs/gds.log; exit 1; }
	@tail -1 $(dir $(2))logs/gds.log
endef

# Partition: release 1.0's database with the TopMetal2 mesh, its TopVia2 and
# its pins added. Its timing views are release 1.0's, since no signal net
# changes.
$(GRID_UPPER)/grid.stamp: base FORCE
	$(call stamp,$(BASE_UPPER)/6_final.odb eco/grid_upper_bank.tcl flow/partition_grid.tcl $(FLOW_COMMON))

$(GRID_UPPER)/6_final.odb: $(GRID_UPPER)/grid.stamp
	$(call grid_stage,upper_bank,eco/grid_upper_bank,BASE_DIR=$(abspath $(BASE_UPPER)))

$(GRID_UPPER)/6_final.def $(GRID_UPPER_LEF): $(GRID_UPPER)/6_final.odb
	@test -f $@

$(GRID_UPPER_VIEWS)/upper_bank_%.lib: $(GRID_UPPER)/6_final.odb
	cp $(BASE_UPPER_VIEWS)/upper_bank_$*.lib $@

$(GRID_UPPER)/6_final.gds: $(GRID_UPPER)/6_final.def scripts/merge_gds.py
	$(call grid_gds,$<,$@,,)

$(GRID_UPPER)/fill.stamp: $(GRID_UPPER)/6_final.gds
	$(call stamp,$(GRID_UPPER)/6_final.gds $(GRID_UPPER)/6_final.def $(SRAM_LEFS) scripts/fill.py flow/fill_database.tcl)

$(GRID_UPPER)/6_filled.gds: $(GRID_UPPER)/fill.stamp
	$(call fill_level,upper_bank,$(GRID_UPPER)/6_final.gds,$(GRID_UPPER)/6_final.def,$(SRAM_LEFS),$@)

# Top: release 1.1's database, read against the partition's new abstract,
# with the partition's mesh, bridges and stubs taken out and the joins at
# the partition's edge drawn
$(GRID_TOP)/grid.stamp: $(GRID_UPPER_LEF) eco-final FORCE
	$(call stamp,$(ECO_TOP)/6_final.def $(GRID_UPPER_LEF) $(SRAM_LEFS) eco/grid_txb.tcl flow/partition_grid.tcl $(FLOW_COMMON))

$(GRID_TOP)/6_final.odb: $(GRID_TOP)/grid.stamp
	$(call grid_stage,txb,eco/grid_txb,UPPER_LEF=$(abspath $(GRID_UPPER_LEF)) FINAL_DEF=$(abspath $(ECO_TOP)/6_final.def))

$(GRID_TOP)/6_final.def $(GRID_TOP)/views/txb.lef: $(GRID_TOP)/6_final.odb
	@test -f $@

$(GRID_TOP)/6_final.gds: $(GRID_TOP)/6_final.def $(GRID_UPPER)/6_filled.gds $(GRID_UPPER_LEF) scripts/merge_gds.py
	$(call grid_gds,$(GRID_TOP)/6_final.def,$@,$(GRID_UPPER_LEF),$(GRID_UPPER)/6_filled.gds)

$(GRID_TOP)/fill.stamp: $(GRID_TOP)/6_final.gds
	$(call stamp,$(GRID_TOP)/6_final.gds $(GRID_TOP)/6_final.def $(SRAM_LEFS) $(GRID_UPPER_LEF) scripts/fill.py flow/fill_database.tcl)

$(GRID_TOP)/6_filled.gds: $(GRID_TOP)/fill.stamp
	$(call fill_level,txb,$(GRID_TOP)/6_final.gds,$(GRID_TOP)/6_final.def,$(SRAM_LEFS) $(GRID_UPPER_LEF),$@)

grid-upper: $(GRID_UPPER)/6_filled.gds $(foreach c,$(CORNERS),$(GRID_UPPER_VIEWS)/upper_bank_$(c).lib)
grid-top: $(GRID_TOP)/6_filled.gds
grid: eco-synth eco-views grid-upper grid-top

# Hand-off views of release 1.3. The top's timing views, netlists and
# parasitics are release 1.1's, since only supply shapes changed.
grid-handoff: grid
	@mkdir -p $(GRID_HANDOFF)
	cp $(GRID_TOP)/6_filled.gds $(GRID_HANDOFF)/txb.gds
	cp $(GRID_TOP)/views/txb.lef $(GRID_HANDOFF)/txb.lef
	$(foreach c,$(CORNERS),cp $(ECO_TOP)/views/txb_$(c).lib $(GRID_HANDOFF)/txb_$(c).lib &&) true
	cp $(ECO_TOP)/6_final.v $(GRID_HANDOFF)/txb.v
	cp $(BASE_UPPER)/6_final.v $(GRID_HANDOFF)/upper_bank.v
	$(foreach c,$(CORNERS),cp $(ECO_TOP)/6_final_$(c).spef $(GRID_HANDOFF)/txb_$(c).spef &&) true
	$(foreach c,$(CORNERS),cp $(BASE_UPPER)/6_final_$(c).spef $(GRID_HANDOFF)/upper_bank_$(c).spef &&) true
	cp $(ECO_TOP)/views/txb.sdc $(GRID_HANDOFF)/txb.sdc
	cp upf/txb.upf $(GRID_HANDOFF)/txb.upf
	python3 scripts/pin_order.py $(GRID_TOP)/6_final.def $(GRID_HANDOFF)/txb.pins
	@python3 scripts/gds_digest.py $(GRID_UPPER)/6_final.gds $(GRID_UPPER)/6_filled.gds \
	    $(GRID_TOP)/6_final.gds $(GRID_TOP)/6_filled.gds | tee $(GRID)/checksums.txt

# The project's own checks on release 1.3: netlists, parasitics and timing
# views of release 1.1's top and release 1.0's partition, and the layouts
# of release 1.3
RELEASE_LEVELS = TOP=$(ECO_TOP) UPPER=$(BASE_UPPER) HANDOFF=$(GRID_HANDOFF) \
    NETLIST_txb=$(ECO_TOP)/6_final.v NETLIST_upper_bank=$(BASE_UPPER)/6_final.v \
    DEF_txb=$(GRID_TOP)/6_filled.def DEF_upper_bank=$(GRID_UPPER)/6_filled.def \
    PARTITION_LEF=$(GRID_UPPER_LEF) HANDOFF_CHECK_DEF=$(GRID_TOP)/6_final.def

.PHONY: checks-release
checks-release:
	$(MAKE) checks crosscheck check-handoff check-current check-current-fault fill-timing check-fill-fault $(RELEASE_LEVELS)

# Picture of the partition's north-west VDD_SW tap on TopMetal1, TopVia2
# and TopMetal2, for the run records
.PHONY: picture-grid
picture-grid:
	$(PIN) python3 scripts/gds_picture.py $(GRID_TOP)/6_filled.gds runs/txb_partition_tap.png \
	    --window 2016 1836 2086 1884.3 --size 600 414 --layers 126 133 134
