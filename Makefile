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
-include mk/fill.mk
-include mk/current_density.mk
-include mk/reference.mk
-include mk/release.mk

.PHONY: all test ci clean
all: place

clean:
	rm -rf $(BUILD)/*
