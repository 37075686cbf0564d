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
