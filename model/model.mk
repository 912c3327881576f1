# MURPHI MODELS
MODEL_NAMES := ring_messages gather_pipeline
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_MEMORY_KB := 4194304
MODEL_SECONDS := 300

.PHONY: model

# The checker counts a cover that is never reached as an error, like a failed assertion.
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
	@for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  echo "model $$name"; \
	  ( ulimit -v $(MODEL_MEMORY_KB); timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name ) > $$log 2>&1; \
	  status=$$?; \
	  grep -A 2 "^State Space Explored" $$log | tail -n 1; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $$log; then \
	    echo "model $$name failed (exit $$status), see $$log"; \
	    exit 1; \
	  fi; \
	done

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread
