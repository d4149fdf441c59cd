# PROTOCOL MODELS
MODEL_DIR     := $(BUILD)/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_MEMORY  := 16000000
MODEL_NAMES   := messages pipeline
MODEL_CFLAGS  := -std=gnu11 -O2 -mcx16
MODEL_PLANS   := messages:C1 messages:C2 messages:C3 messages:C4 messages:C5 \
                 pipeline:C6 pipeline:F7 pipeline:F10

.PHONY: model model-plan

model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.pass)

# A verifier that runs out of time or memory, or prints no verdict, fails the rule.
$(MODEL_DIR)/%.pass: model/%.m model/model.mk
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $(MODEL_DIR)/$*.c $<
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	ulimit -v $(MODEL_MEMORY); timeout $(MODEL_SECONDS) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1
	grep -q 'No error found' $(MODEL_DIR)/$*.log
	grep -A2 'State Space Explored' $(MODEL_DIR)/$*.log | tail -1 | tee $@

# Each case turns on the plan's own behaviour for one finding, and its
# verifier must report the counterexample.
model-plan:
	@mkdir -p $(MODEL_DIR)
	@set -e; for plan in $(MODEL_PLANS); do \
	  name=$${plan%%:*}; case=$${plan##*:}; \
	  variant=$(MODEL_DIR)/$$name-$$case; \
	  sed "s/^  PLAN_$$case *: false;/  PLAN_$$case : true;/" model/$$name.m > $$variant.m; \
	  grep -q "^  PLAN_$$case : true;" $$variant.m; \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $$variant.c $$variant.m; \
	  $(CC) $(MODEL_CFLAGS) -o $$variant $$variant.c -lpthread; \
	  status=0; (ulimit -v $(MODEL_MEMORY); timeout $(MODEL_SECONDS) $$variant > $$variant.log 2>&1) || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q 'error(s) found\|violated' $$variant.log; then \
	    echo "$$name $$case: no counterexample (exit $$status)"; exit 1; \
	  fi; \
	  echo "$$name $$case: $$(grep -m1 'failed\|violated' $$variant.log | sed 's/^\s*//')"; \
	done
