# Murphi protocol models

MODEL_DIR := model/murphi
MODEL_BUILD := build/model
MODEL_NAMES := protocol bank_pipeline
MODEL_TIME_LIMIT := 300
MODEL_THREADS := 2

# Flag a stuck state only, because an idle bank cycle repeats its state.
MODEL_DEADLOCK_protocol := stuttering
MODEL_DEADLOCK_bank_pipeline := stuck

.PHONY: model $(addprefix model-,$(MODEL_NAMES))

model: $(addprefix model-,$(MODEL_NAMES))

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK_$*) $< -o $@

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# Run each checker under the time limit and keep its log.
$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_BUILD)/%
	@echo "model $*: checking"
	@timeout $(MODEL_TIME_LIMIT) ./$< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	grep -a -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log | tail -1; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, over $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -a -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -a -E 'failed|violated|error' $(MODEL_BUILD)/$*.log | head -3; \
	  echo "model $*: FAIL, see $(MODEL_BUILD)/$*.log"; exit 1; fi; \
	echo "model $*: PASS"
