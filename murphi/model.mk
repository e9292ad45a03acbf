MODEL_BUILD ?= $(or $(BUILD_DIR),build)/model
MODEL_THREADS ?= 4
MODEL_VERIFIERS := $(MODEL_BUILD)/spill_fill.verifier $(MODEL_BUILD)/pointer_pipeline.verifier

.PHONY: model

# Each verifier is cut off at five minutes, so a model that has grown past
# its budget fails instead of running on.
model: $(MODEL_VERIFIERS)
	@for verifier in $^; do \
	  timeout 300 $$verifier > $$verifier.log 2>&1; status=$$?; \
	  echo "$$verifier:"; \
	  grep -E 'No error found|error\(s\) found|failed|states, ' $$verifier.log; \
	  if [ $$status -ne 0 ]; then tail -n 80 $$verifier.log; exit 1; fi; \
	done

$(MODEL_BUILD)/%.c: murphi/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread
