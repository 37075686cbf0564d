# Protocol models

MODEL_DIR := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
MODELS := queue_ops qm_pipeline free_list

# The pipeline model always has an enabled clock step, so a deadlock there
# shows as a state that only steps to itself.
DEADLOCK_queue_ops := stuck
DEADLOCK_qm_pipeline := stuttering
DEADLOCK_free_list := stuck

.PHONY: model
model: $(MODELS:%=$(MODEL_DIR)/%.log)

.SECONDARY: $(MODELS:%=$(MODEL_DIR)/%.c) $(MODELS:%=$(MODEL_DIR)/%.checker)

# install the checker when it is missing
$(MODEL_DIR)/rumur.stamp:
	@mkdir -p $(MODEL_DIR)
	@command -v rumur > /dev/null || apt-get install -y rumur || (apt-get update && apt-get install -y rumur)
	@rumur --version > $@

# generate and compile each checker
$(MODEL_DIR)/%.c: formal/%.m $(MODEL_DIR)/rumur.stamp
	@echo "model: generating $*"
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(DEADLOCK_$*) --pack-state off --output $@ $<

$(MODEL_DIR)/%.checker: $(MODEL_DIR)/%.c
	@echo "model: compiling $*"
	cc -O2 -mcx16 -o $@ $< -lpthread

# run each checker and keep its log only when it finds no error
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.checker
	@echo "model: checking $* (at most $(MODEL_SECONDS) s)"
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $< > $@.run 2>&1; status=$$?; \
	echo "model: $* took $$(( $$(date +%s) - start )) s, exit $$status"; \
	grep -A2 "State Space Explored" $@.run | tail -n 1; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.run; then \
	  grep -A3 "error trace for" $@.run; \
	  echo "model: $* failed, trace in $@.run"; \
	  exit 1; \
	fi
	@mv $@.run $@

# Pipeline model variants, run by hand and kept out of CI

# switch words as a file name suffix, for example _A_1_B_false
empty :=
space := $(empty) $(empty)
switch_names = $(subst =,_,$(subst $(space),,$(1:%=_%)))

# A variant is a copy of the pipeline model with some constants set, written
# to a directory of its own. The checker has no memory limit of its own and
# grows its state set until an allocation fails, so its address space is
# capped in bytes. A time limit of 0 is none. Switches are NAME=value words
# and name the files of their run. The first argument is the prefix of the
# variant's variables, the second the constants that the variant sets.
define model_variant
@mkdir -p $($(1)_DIR)
@echo "model: writing $($(1)_MODEL) with $(2) $($(1)_SWITCHES)"
@cp formal/qm_pipeline.m $($(1)_MODEL)
@for setting in $(2) $($(1)_SWITCHES); do \
  name=$${setting%%=*}; value=$${setting#*=}; \
  grep -q "^  $$name: " $($(1)_MODEL) || { echo "model: no switch $$name"; exit 1; }; \
  sed -i "s/^  $$name: .*;$$/  $$name: $$value;/" $($(1)_MODEL); \
  grep -q "^  $$name: $$value;$$" $($(1)_MODEL) || { echo "model: $$name not set to $$value"; exit 1; }; \
done
@echo "model: generating $($(1)_NAME)"
rumur --threads $($(1)_THREADS) --deadlock-detection $(DEADLOCK_qm_pipeline) --pack-state $($(1)_PACK_STATE) \
  --set-capacity $($(1)_SET_CAPACITY) --output $($(1)_DIR)/$($(1)_NAME).c $($(1)_MODEL)
@echo "model: compiling $($(1)_NAME)"
cc -O2 -mcx16 -o $($(1)_DIR)/$($(1)_NAME).checker $($(1)_DIR)/$($(1)_NAME).c -lpthread
@echo "model: checking $($(1)_NAME) with $($(1)_THREADS) threads, at most $($(1)_SECONDS) s (0 is no limit) and $($(1)_MEMORY) bytes, log in $($(1)_LOG)"
@start=$$(date +%s); \
timeout $($(1)_SECONDS) prlimit --as=$($(1)_MEMORY) \
  $($(1)_DIR)/$($(1)_NAME).checker > $($(1)_LOG) 2>&1; status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
echo "model: $($(1)_NAME) took $$seconds s, exit $$status" | tee -a $($(1)_LOG); \
grep "states explored" $($(1)_LOG) | tail -n 1; \
grep -A2 "State Space Explored" $($(1)_LOG) | tail -n 1; \
if [ $$status -eq 124 ]; then echo "model: $($(1)_NAME) stopped at the time limit, undecided"; \
elif grep -q "out of memory" $($(1)_LOG); then echo "model: $($(1)_NAME) ran out of memory, undecided"; \
elif grep -q "error trace for" $($(1)_LOG); then grep -A3 "error trace for" $($(1)_LOG); \
fi; \
if [ $$status -ne 0 ] || ! grep -q "No error found" $($(1)_LOG); then \
  echo "model: $($(1)_NAME) failed, see $($(1)_LOG)"; \
  exit 1; \
fi
endef

# Three grants held
THREE_GRANTS_DIR ?= $(MODEL_DIR)/three_grants
THREE_GRANTS_THREADS ?= 3
THREE_GRANTS_SECONDS ?= 0
THREE_GRANTS_MEMORY ?= 14000000000
THREE_GRANTS_SET_CAPACITY ?= 8388608
THREE_GRANTS_PACK_STATE ?= off
THREE_GRANTS_SWITCHES ?=
THREE_GRANTS_NAME := qm_pipeline$(call switch_names,$(THREE_GRANTS_SWITCHES))
THREE_GRANTS_MODEL := $(THREE_GRANTS_DIR)/$(THREE_GRANTS_NAME).m
THREE_GRANTS_LOG := $(THREE_GRANTS_DIR)/$(THREE_GRANTS_NAME).log

.PHONY: model-three-grants
model-three-grants: $(MODEL_DIR)/rumur.stamp
	$(call model_variant,THREE_GRANTS,GRANT_SLOTS=3)

# Two transmit updates waiting in the egress
TWO_UPDATES_DIR ?= $(MODEL_DIR)/two_updates
TWO_UPDATES_GRANT_SLOTS ?= 3
TWO_UPDATES_THREADS ?= 1
TWO_UPDATES_SECONDS ?= 0
TWO_UPDATES_MEMORY ?= 12000000000
TWO_UPDATES_SET_CAPACITY ?= 8388608
TWO_UPDATES_PACK_STATE ?= off
TWO_UPDATES_SWITCHES ?=
TWO_UPDATES_NAME := qm_pipeline_grants_$(TWO_UPDATES_GRANT_SLOTS)$(call switch_names,$(TWO_UPDATES_SWITCHES))
TWO_UPDATES_MODEL := $(TWO_UPDATES_DIR)/$(TWO_UPDATES_NAME).m
TWO_UPDATES_LOG := $(TWO_UPDATES_DIR)/$(TWO_UPDATES_NAME).log

.PHONY: model-two-updates
model-two-updates: $(MODEL_DIR)/rumur.stamp
	$(call model_variant,TWO_UPDATES,UPDATE_SLOTS=2 GRANT_SLOTS=$(TWO_UPDATES_GRANT_SLOTS))
