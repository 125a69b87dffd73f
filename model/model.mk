# PROTOCOL MODELS
MODEL_DIR := build/model
MODEL_NAMES := slot_lifecycle bank_pipeline
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_CFLAGS := -O2 -mcx16

# The bank model clocks on after both stripes are flushed, so its final state
# repeats itself and must not count as a deadlock.
MODEL_DEADLOCK_slot_lifecycle := stuck
MODEL_DEADLOCK_bank_pipeline := off

.PHONY: model model-tools
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_DIR)/%.c)

model: $(MODEL_NAMES:%=$(MODEL_DIR)/%) | model-tools
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  status=0; \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 124 ]; then \
	    echo "model $$name: FAIL, no result within $(MODEL_SECONDS) s"; \
	    failed=1; \
	  elif [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "model $$name: FAIL (exit $$status), see $$log"; \
	    grep -A2 'error trace for the error' $$log | grep -v '^[[:space:]]*$$' | tail -1; \
	    failed=1; \
	  else \
	    echo "model $$name: PASS, $$(grep -E '[0-9]+ states, [0-9]+ rules fired' $$log | tail -1 | sed 's/^[[:space:]]*//')"; \
	  fi; \
	done; \
	exit $$failed

model-tools:
	@command -v rumur > /dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	@mkdir -p $(MODEL_DIR)

$(MODEL_DIR)/%.c: model/%.m | model-tools
	rumur --quiet --threads $(MODEL_THREADS) --pack-state off \
	  --deadlock-detection $(MODEL_DEADLOCK_$*) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread
