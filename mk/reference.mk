# Releases rebuilt from their commits

.PHONY: base reference

# Unpack a commit's files into a folder when the commit changes
# ($(1) commit, $(2) folder, $(3) release)
define unpack_commit
	@mkdir -p $(2)
	@git cat-file -e $(1)^{commit} 2>/dev/null \
	    || { echo "commit $(1) of release $(3) is not in this clone's history"; exit 1; }
	@echo "$(1) $$(git rev-parse $(1)^{tree})" > $(2)/source.stamp.new
	@if cmp -s $(2)/source.stamp.new $(2)/source.stamp && [ -f $(2)/source/Makefile ]; then \
	    rm -f $(2)/source.stamp.new; else \
	    rm -rf $(2)/source && mkdir -p $(2)/source && \
	    git archive $(1) | tar -x -C $(2)/source && mv -f $(2)/source.stamp.new $(2)/source.stamp && \
	    echo "Unpacked release $(3) from $(1)"; fi
endef

# Release 1.0, with that commit's own RTL, scripts and make files
BASE_COMMIT := 824c9ba7c8f20ce1c70ae1e006ae25614596af9e
BASE := $(BUILD)/base
BASE_BUILD := $(BASE)/build

base:
	$(call unpack_commit,$(BASE_COMMIT),$(BASE),1.0)
	$(MAKE) -C $(BASE)/source BUILD=$(abspath $(BASE_BUILD)) THREADS=$(THREADS) CPU_SET=$(CPU_SET) \
	    gds-upper views-upper handoff
	@cd $(BASE_BUILD) && sha256sum txb/6_final.def txb/6_final.gds upper_bank/6_final.def upper_bank/6_final.gds \
	    | tee $(abspath $(BASE))/checksums.txt

# Release 1.3, the boundary that release 2.0 keeps. Its own make rebuilds
# release 1.0 from that commit, applies the change of release 1.1 and the
# grid change of release 1.3, and fills both levels. Its base step unpacks
# a commit from this clone, so it gets this clone's git folder.
REFERENCE_COMMIT := a42f9b2957e84efc666bd5bd9e46b8c42fc1e2f6
REFERENCE := $(BUILD)/release_1_3
REFERENCE_BUILD := $(REFERENCE)/build
REFERENCE_DEF_upper_bank := $(REFERENCE_BUILD)/grid/upper_bank/6_final.def
REFERENCE_DEF_txb := $(REFERENCE_BUILD)/grid/txb/6_final.def

reference:
	$(call unpack_commit,$(REFERENCE_COMMIT),$(REFERENCE),1.3)
	@start=$$(date +%s); \
	GIT_DIR=$$(git rev-parse --absolute-git-dir) $(MAKE) -C $(REFERENCE)/source \
	    BUILD=$(abspath $(REFERENCE_BUILD)) THREADS=$(THREADS) CPU_SET=$(CPU_SET) grid-handoff \
	    > $(REFERENCE)/make.log 2>&1 || { tail -30 $(REFERENCE)/make.log; exit 1; }; \
	echo "reference $$(($$(date +%s) - start)) s" >> $(REFERENCE)/times.txt
	@cd $(REFERENCE_BUILD) && sha256sum grid/upper_bank/6_final.def grid/txb/6_final.def \
	    grid/upper_bank/6_filled.gds grid/txb/6_filled.gds | tee $(abspath $(REFERENCE))/checksums.txt

# Write the signal pins of release 1.3's final layouts as the floorplan's
# pin placement of each level. The files are committed, so that the flow
# needs no reference build.
.PHONY: pin-placement
pin-placement: reference
	$(foreach level,upper_bank txb, \
	    python3 scripts/pin_placement.py --source "release 1.3 (commit $(shell git rev-parse --short $(REFERENCE_COMMIT)))" \
	        $(REFERENCE_DEF_$(level)) flow/pins_$(level).tcl &&) true
