# Transmit buffer build
#
# Each stage writes its results under build/ and is redone only when the
# content of its inputs changes.

SHELL := /bin/bash
.DEFAULT_GOAL := all
BUILD ?= build
THREADS ?= 4

-include tools/tools.mk
-include mk/sim.mk
-include mk/model.mk
-include mk/flow.mk
-include mk/route.mk
-include mk/ci.mk
-include mk/checks.mk
-include mk/crosscheck.mk
-include mk/handoff_check.mk
-include mk/eco.mk
-include mk/fill.mk
-include mk/grid.mk
-include mk/current_density.mk

.PHONY: all test ci clean signoff
all: place

# Rebuild release 1.0 from its commit, apply the metal-only change of
# release 1.1 to its top, move the partition's TopMetal2 mesh into it
# (release 1.3), fill both levels, sign off the partition and then the top,
# and run the project's own checks on them. Give SIGNOFF_FLAGS=--record to
# renew runs/signoff.csv, or --release.
SIGNOFF_FLAGS ?=

signoff: grid-handoff
	signoff run signoff/upper_bank.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	signoff run signoff/txb.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) checks-release

clean:
	rm -rf $(BUILD)/*
