# PROTOCOL MODELS
MODEL_DIR     := $(BUILD)/model
MODEL_THREADS := 2
MODEL_RETRY_THREADS := 4
MODEL_SECONDS := 300
MODEL_MEMORY  := 16000000
MODEL_NAMES   := messages pipeline pipeline-retry
MODEL_CFLAGS  := -std=gnu11 -O2 -mcx16
MODEL_PLANS   := messages:PLAN_C1 messages:PLAN_C2 messages:PLAN_C3 messages:PLAN_C4 messages:PLAN_C5 \
                 pipeline:PLAN_C6 pipeline:PLAN_F7 pipeline:PLAN_F10
MODEL_FROZEN  := pipeline:FROZEN_VICTIM_HOLD pipeline:FROZEN_FINISHED_EVICTION \
                 pipeline-retry:FROZEN_FORCED_VICTIM pipeline-retry:FROZEN_HEAD_PASS \
                 pipeline-retry:FROZEN_GRANT_PASS

# Invariant that each frozen RTL rule must break
MODEL_EXPECT_FROZEN_VICTIM_HOLD       := snoop answer without an accepted store's bytes
MODEL_EXPECT_FROZEN_FINISHED_EVICTION := snoop or eviction data from an invalidated L2 sector
MODEL_EXPECT_FROZEN_FORCED_VICTIM     := snoop answer without an accepted store's bytes
MODEL_EXPECT_FROZEN_HEAD_PASS         := request waits forever
MODEL_EXPECT_FROZEN_GRANT_PASS        := snoop answer from a grant without a waiting store's bytes

.PHONY: model model-plan model-frozen

model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.pass)

# The retry configuration is the pipeline model with RETRY_CASE turned on.
$(MODEL_DIR)/pipeline-retry.m: model/pipeline.m model/model.mk
	@mkdir -p $(MODEL_DIR)
	sed 's/^  RETRY_CASE *: false;/  RETRY_CASE : true;/' $< > $@
	grep -q '^  RETRY_CASE : true;' $@

$(MODEL_DIR)/pipeline-retry.pass: MODEL_THREADS := $(MODEL_RETRY_THREADS)

# A verifier that runs out of time or memory, or prints no verdict, fails the rule.
define model_check
@mkdir -p $(MODEL_DIR)
rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $(MODEL_DIR)/$*.c $<
$(CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
ulimit -v $(MODEL_MEMORY); timeout $(MODEL_SECONDS) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1
grep -q 'No error found' $(MODEL_DIR)/$*.log
grep -A2 'State Space Explored' $(MODEL_DIR)/$*.log | tail -1 | tee $@
endef

$(MODEL_DIR)/%.pass: model/%.m model/model.mk
	$(model_check)

$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.m
	$(model_check)

# Run one model with one switch turned on. The verifier must stop on an error
# (exit 1), and the error must be a failed check, never a time-out or a crash.
define model_variant
name=$${item%%:*}; switch=$${item##*:}; \
variant=$(MODEL_DIR)/$$name-$$switch; \
source=model/$$name.m; threads=$(MODEL_THREADS); \
if [ ! -f $$source ]; then source=$(MODEL_DIR)/$$name.m; threads=$(MODEL_RETRY_THREADS); fi; \
sed "s/^  $$switch *: false;/  $$switch : true;/" $$source > $$variant.m; \
grep -q "^  $$switch : true;" $$variant.m; \
rumur --threads $$threads --deadlock-detection off --output $$variant.c $$variant.m; \
$(CC) $(MODEL_CFLAGS) -o $$variant $$variant.c -lpthread; \
status=0; (ulimit -v $(MODEL_MEMORY); timeout $(MODEL_SECONDS) $$variant > $$variant.log 2>&1) || status=$$?; \
if [ $$status -ne 1 ] || ! grep -q 'error(s) found\|violated' $$variant.log; then \
  echo "$$name $$switch: no counterexample (exit $$status)"; exit 1; \
fi
endef

# Each case turns on the plan's own behaviour for one finding, and its
# verifier must report the counterexample.
model-plan: $(MODEL_DIR)/pipeline-retry.m
	@mkdir -p $(MODEL_DIR)
	@set -e; for item in $(MODEL_PLANS); do \
	  $(model_variant); \
	  echo "$$name $$switch: $$(grep -m1 'failed\|violated' $$variant.log | sed 's/^\s*//')"; \
	done

# Each case turns one rule back to the frozen RTL, and its verifier must stop on
# the invariant named for what the host sees wrong in that window.
model-frozen: $(MODEL_DIR)/pipeline-retry.m
	@mkdir -p $(MODEL_DIR)
	@set -e; for item in $(MODEL_FROZEN); do \
	  $(model_variant); \
	  case $$switch in \
	    FROZEN_VICTIM_HOLD) expect="$(MODEL_EXPECT_FROZEN_VICTIM_HOLD)";; \
	    FROZEN_FINISHED_EVICTION) expect="$(MODEL_EXPECT_FROZEN_FINISHED_EVICTION)";; \
	    FROZEN_FORCED_VICTIM) expect="$(MODEL_EXPECT_FROZEN_FORCED_VICTIM)";; \
	    FROZEN_HEAD_PASS) expect="$(MODEL_EXPECT_FROZEN_HEAD_PASS)";; \
	    FROZEN_GRANT_PASS) expect="$(MODEL_EXPECT_FROZEN_GRANT_PASS)";; \
	    *) echo "$$switch: no expected invariant"; exit 1;; \
	  esac; \
	  if ! grep -q "invariant \"$$expect\" failed" $$variant.log; then \
	    echo "$$name $$switch: stopped on another check: $$(grep -m1 'failed\|violated' $$variant.log | sed 's/^\s*//')"; exit 1; \
	  fi; \
	  steps=$$(grep -c '^Rule "clock" fired' $$variant.log); \
	  echo "$$name $$switch: invariant \"$$expect\" failed after $$steps cycles"; \
	done
