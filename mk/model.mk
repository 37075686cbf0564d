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

# Pipeline model with three grants held, run by hand and kept out of CI

# The checker has no memory limit of its own and grows its state set until an
# allocation fails, so its address space is capped in bytes. A time limit of 0
# is none. Switches are NAME=value words and name the files of their run.
THREE_GRANTS_DIR ?= $(MODEL_DIR)/three_grants
THREE_GRANTS_THREADS ?= 3
THREE_GRANTS_SECONDS ?= 0
THREE_GRANTS_MEMORY ?= 14000000000
THREE_GRANTS_SET_CAPACITY ?= 8388608
THREE_GRANTS_PACK_STATE ?= off
THREE_GRANTS_SWITCHES ?=
THREE_GRANTS_NAME := qm_pipeline$(subst =,_,$(THREE_GRANTS_SWITCHES:%=_%))
THREE_GRANTS_MODEL := $(THREE_GRANTS_DIR)/$(THREE_GRANTS_NAME).m
THREE_GRANTS_LOG := $(THREE_GRANTS_DIR)/$(THREE_GRANTS_NAME).log

.PHONY: model-three-grants
model-three-grants: $(MODEL_DIR)/rumur.stamp
	@mkdir -p $(THREE_GRANTS_DIR)
	@echo "model: writing $(THREE_GRANTS_MODEL) with GRANT_SLOTS 3 $(THREE_GRANTS_SWITCHES)"
	@sed 's/^  GRANT_SLOTS: 2;$$/  GRANT_SLOTS: 3;/' formal/qm_pipeline.m > $(THREE_GRANTS_MODEL)
	@grep -q '^  GRANT_SLOTS: 3;$$' $(THREE_GRANTS_MODEL) || { echo "model: GRANT_SLOTS 2 not found in formal/qm_pipeline.m"; exit 1; }
	@for setting in $(THREE_GRANTS_SWITCHES); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name: " $(THREE_GRANTS_MODEL) || { echo "model: no switch $$name"; exit 1; }; \
	  sed -i "s/^  $$name: .*;$$/  $$name: $$value;/" $(THREE_GRANTS_MODEL); \
	  grep -q "^  $$name: $$value;$$" $(THREE_GRANTS_MODEL) || { echo "model: $$name not set to $$value"; exit 1; }; \
	done
	@echo "model: generating $(THREE_GRANTS_NAME)"
	rumur --threads $(THREE_GRANTS_THREADS) --deadlock-detection $(DEADLOCK_qm_pipeline) --pack-state $(THREE_GRANTS_PACK_STATE) \
	  --set-capacity $(THREE_GRANTS_SET_CAPACITY) --output $(THREE_GRANTS_DIR)/$(THREE_GRANTS_NAME).c $(THREE_GRANTS_MODEL)
	@echo "model: compiling $(THREE_GRANTS_NAME)"
	cc -O2 -mcx16 -o $(THREE_GRANTS_DIR)/$(THREE_GRANTS_NAME).checker $(THREE_GRANTS_DIR)/$(THREE_GRANTS_NAME).c -lpthread
	@echo "model: checking $(THREE_GRANTS_NAME) with $(THREE_GRANTS_THREADS) threads, at most $(THREE_GRANTS_SECONDS) s (0 is no limit) and $(THREE_GRANTS_MEMORY) bytes, log in $(THREE_GRANTS_LOG)"
	@start=$$(date +%s); \
	timeout $(THREE_GRANTS_SECONDS) prlimit --as=$(THREE_GRANTS_MEMORY) \
	  $(THREE_GRANTS_DIR)/$(THREE_GRANTS_NAME).checker > $(THREE_GRANTS_LOG) 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "model: $(THREE_GRANTS_NAME) took $$seconds s, exit $$status" | tee -a $(THREE_GRANTS_LOG); \
	grep "states explored" $(THREE_GRANTS_LOG) | tail -n 1; \
	grep -A2 "State Space Explored" $(THREE_GRANTS_LOG) | tail -n 1; \
	if [ $$status -eq 124 ]; then echo "model: $(THREE_GRANTS_NAME) stopped at the time limit, undecided"; \
	elif grep -q "out of memory" $(THREE_GRANTS_LOG); then echo "model: $(THREE_GRANTS_NAME) ran out of memory, undecided"; \
	elif grep -q "error trace for" $(THREE_GRANTS_LOG); then grep -A3 "error trace for" $(THREE_GRANTS_LOG); \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(THREE_GRANTS_LOG); then \
	  echo "model: $(THREE_GRANTS_NAME) failed, see $(THREE_GRANTS_LOG)"; \
	  exit 1; \
	fi
