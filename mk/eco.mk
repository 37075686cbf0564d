# Release 1.1: metal-only change on the release 1.0 layout

.PHONY: base eco-synth eco-connect eco-route eco-final eco-views eco

# Release 1.0, rebuilt from its own commit, so that the frozen design's RTL
# and scripts are exactly those it was signed off with
BASE_COMMIT := 824c9ba7c8f20ce1c70ae1e006ae25614596af9e
BASE := $(BUILD)/base
BASE_SOURCE := $(BASE)/source
BASE_BUILD := $(BASE)/build
BASE_TOP := $(BASE_BUILD)/txb
BASE_UPPER := $(BASE_BUILD)/upper_bank

# Unpack the commit's files when the commit changes
$(BASE)/source.stamp: FORCE
	@mkdir -p $(BASE)
	@git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null \
	    || { echo "commit $(BASE_COMMIT) of release 1.0 is not in this clone's history"; exit 1; }
	@echo "$(BASE_COMMIT) $$(git rev-parse $(BASE_COMMIT)^{tree})" > $@.new
	@if cmp -s $@.new $@ && [ -f $(BASE_SOURCE)/Makefile ]; then rm -f $@.new; else \
	    rm -rf $(BASE_SOURCE) && mkdir -p $(BASE_SOURCE) && \
	    git archive $(BASE_COMMIT) | tar -x -C $(BASE_SOURCE) && mv -f $@.new $@ && \
	    echo "Unpacked release 1.0 from $(BASE_COMMIT)"; fi

# Build release 1.0 to GDS and its views with its own make files. Its stamps
# redo a stage only when that stage's inputs change.
base: $(BASE)/source.stamp
	$(MAKE) -C $(BASE_SOURCE) BUILD=$(abspath $(BASE_BUILD)) THREADS=$(THREADS) CPU_SET=$(CPU_SET) \
	    gds-upper views-upper handoff
	@cd $(BASE_BUILD) && sha256sum txb/6_final.def txb/6_final.gds upper_bank/6_final.def upper_bank/6_final.gds \
	    | tee $(abspath $(BASE))/checksums.txt

# The patched top

ECO := $(BUILD)/eco
ECO_TOP := $(ECO)/txb
ECO_SYNTH := $(ECO)/synth/txb.v
BASE_UPPER_VIEWS := $(BASE_UPPER)/views
BASE_UPPER_ABSTRACT := $(BASE_UPPER)/abstract/upper_bank_slow.lib
ECO_HANDOFF := $(ECO_TOP)/handoff

# Run one ECO stage script on the patched top and keep its log and run time
# ($(1) script, $(2) corner, $(3) extra environment, $(4) log name)
define eco_stage
	@mkdir -p $(ECO_TOP)/logs
	@echo "Running $(or $(4),$(1)$(2)) of the patched top"
	@start=$$(date +%s); \
	LEVEL=txb LEVEL_DIR=$(abspath $(ECO_TOP)) THREADS=$(THREADS) \
	SDC_FILE=$(abspath $(SDC_txb)) VIEW_SDC=$(abspath $(VIEW_SDC_txb)) \
	BASE_DIR=$(abspath $(BASE_TOP)) ECO_NETS=$(abspath $(ECO_TOP)/nets.tcl) \
	UPPER_VIEW_DIR=$(abspath $(BASE_UPPER_VIEWS)) PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(2) $(3) \
	$(PIN) $(LAYOUT) $(1).tcl > $(ECO_TOP)/logs/$(or $(4),$(notdir $(1))$(2)).log 2>&1 \
	    || { tail -30 $(ECO_TOP)/logs/$(or $(4),$(notdir $(1))$(2)).log; exit 1; }; \
	echo "$(or $(4),$(notdir $(1))$(2)) $$(($$(date +%s) - start)) s" >> $(ECO_TOP)/logs/times.txt
	@$(call check_layout_log,$(ECO_TOP)/logs/$(or $(4),$(notdir $(1))$(2)).log) \
	    || { echo "$(1): its log shows an error or a constraint that matches nothing"; exit 1; }
endef

# Synthesize the changed RTL against release 1.0's partition views. This
# netlist is the reference that the patched layout must equal.
$(ECO)/synth.stamp: base FORCE
	$(call stamp,$(RTL) tools/synth.tcl tools/tools.mk $(SDC_ALL) $(SYNTH_SDC_txb) $(BASE_UPPER_ABSTRACT) \
	    $(TECH_LEF) $(CELL_LEF),$(PARAMETERS_txb))

$(ECO_SYNTH): $(ECO)/synth.stamp
	$(call synthesis,txb,$(abspath $(BASE_UPPER_ABSTRACT)),upper_bank,$(ECO))

# Find the nets that the change reads in release 1.0's netlist
$(ECO_TOP)/nets.stamp: base FORCE
	$(call stamp,$(BASE_TOP)/6_final.v eco/find_nets.py scripts/netlist.py $(CELL_LIB_SLOW))

$(ECO_TOP)/nets.tcl: $(ECO_TOP)/nets.stamp
	$(PIN) python3 eco/find_nets.py --netlist $(BASE_TOP)/6_final.v --liberty $(CELL_LIB_SLOW) --output $@

# Connect the spare cells, route the patch and finish
$(ECO_TOP)/connect.stamp: $(ECO_TOP)/nets.tcl base FORCE
	$(call stamp,$(ECO_TOP)/nets.tcl $(BASE_TOP)/6_final.odb eco/connect.tcl $(FLOW_COMMON))

$(ECO_TOP)/7_1_connect.odb: $(ECO_TOP)/connect.stamp
	$(call eco_stage,eco/connect)
	@tail -1 $(ECO_TOP)/reports/connect.rpt

$(ECO_TOP)/route.stamp: $(ECO_TOP)/7_1_connect.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) eco/route.tcl $(ROUTE_COMMON))

$(ECO_TOP)/7_2_route.odb: $(ECO_TOP)/route.stamp
	$(call eco_stage,eco/route)
	@grep -h '^ECO routing:' $(ECO_TOP)/logs/route.log

$(ECO_TOP)/final.stamp: $(ECO_TOP)/7_2_route.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) eco/finish.tcl flow/clock_advance.tcl $(ROUTE_COMMON) $(SDC_ALL) $(BASE_UPPER_VIEWS)/upper_bank_slow.lib)

$(ECO_TOP)/6_final.odb: $(ECO_TOP)/final.stamp
	$(call eco_stage,eco/finish)
	@cat $(ECO_TOP)/reports/final_slack.rpt

$(ECO_TOP)/6_final.def $(ECO_TOP)/6_final.v: $(ECO_TOP)/6_final.odb
	@test -f $@

# Timing views, one corner a session, and the hand-off constraints
$(ECO_TOP)/views.stamp: $(ECO_TOP)/6_final.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/views.tcl $(ROUTE_COMMON) $(SDC_ALL))

$(ECO_TOP)/views/txb_%.lib: $(ECO_TOP)/views.stamp
	$(call eco_stage,flow/views,$*)

$(ECO_TOP)/views/txb.lef: $(ECO_TOP)/views/txb_slow.lib

$(ECO_TOP)/views/txb.sdc: $(ECO_TOP)/views.stamp
	$(call eco_stage,flow/views,slow,VIEW_CONSTRAINTS=1,constraints)

ECO_VIEWS := $(ECO_TOP)/views/txb.lef $(foreach c,$(CORNERS),$(ECO_TOP)/views/txb_$(c).lib) $(ECO_TOP)/views/txb.sdc

eco-synth: $(ECO_SYNTH)
eco-connect: $(ECO_TOP)/7_1_connect.odb
eco-route: $(ECO_TOP)/7_2_route.odb
eco-final: $(ECO_TOP)/6_final.odb
eco-views: $(ECO_VIEWS)
eco: eco-synth eco-final eco-views
