# RANDOM REGRESSION
# Each run is judged as the runs of the bench list are, and one that fails, crashes, times out or ends without a
# verdict fails the target.
REGRESS_DIR           ?= $(ROOT)/$(BUILD)/regress
REGRESS_SEEDS         ?= $(shell seq 1 400)
REGRESS_CROWDED_SEEDS ?= $(shell seq 1 16)
REGRESS_INV_PCT       ?= 0 15 30 60
REGRESS_JOBS          ?= 4
REGRESS_TIMEOUT       ?= 120
REGRESS_SCRIPT        := $(ROOT)/scripts/regress.sh

REGRESS_LIST = $(foreach seed,$(REGRESS_SEEDS),'+test=random +seed=$(seed)') \
               $(foreach pct,$(REGRESS_INV_PCT),$(foreach seed,$(REGRESS_CROWDED_SEEDS),'+test=crowded +inv_pct=$(pct) +seed=$(seed)'))

# The commit is marked when the checkout holds changes to the RTL, the bench or the macro models.
REGRESS_COMMIT ?= $(shell cd $(ROOT) && { git rev-parse --short=7 HEAD 2>/dev/null || echo unknown; } | tr -d '\n'; \
                    git status --porcelain -- rtl tb macros design.json 2>/dev/null | grep -q . && echo ' with uncommitted changes')

# The sweep runs a copy of the bench, so that a rebuild during the sweep cannot mix two builds in one result.
.PHONY: regress regress-bad
regress: $(BENCH_BIN)
	@mkdir -p $(REGRESS_DIR)/bench; cp $(BENCH_BIN) $(REGRESS_DIR)/bench/
	@printf '%s\n' $(REGRESS_LIST) | $(REGRESS_SCRIPT) $(REGRESS_DIR)/bench/$(notdir $(BENCH_BIN)) $(REGRESS_DIR) \
	  $(REGRESS_JOBS) $(REGRESS_TIMEOUT) $(BENCH_PERIOD) "$(REGRESS_COMMIT)"

# PLANTED RUNS
# A stand-in bench plays back the planted runs of tests/cases/regress. The sweep must fail on them with the verdict
# listed for each run, pass on the good runs alone, and fail without a bench or a run list.
REGRESS_CASES := $(ROOT)/tests/cases/regress

regress-bad:
	@bad=$(REGRESS_DIR)/bad; rm -rf $$bad; mkdir -p $$bad; \
	runs() { grep -v '^#' $(REGRESS_CASES)/cases.tsv | awk -F '\t' -v want="$$1" 'want == "" || $$4 == want { print $$1 }' \
	  | sed 's/^/+/; s/,/ +/g'; }; \
	sweep() { $(REGRESS_SCRIPT) $$1 $$bad/$$2 4 3 $(BENCH_PERIOD) planted > $$bad/$$2.out 2>&1; }; \
	if runs "" | sweep $(REGRESS_CASES)/bench_stub.sh all; then echo "regress-bad: the planted runs passed"; exit 1; fi; \
	grep -v '^#' $(REGRESS_CASES)/cases.tsv | cut -f1,4 | sort > $$bad/expected.tsv; \
	tail -n +2 $$bad/all/results.tsv | cut -f1,2 | sort > $$bad/seen.tsv; \
	if ! diff $$bad/expected.tsv $$bad/seen.tsv; then echo "regress-bad: verdicts differ from cases.tsv"; exit 1; fi; \
	if ! runs pass | sweep $(REGRESS_CASES)/bench_stub.sh good; then \
	  cat $$bad/good.out; echo "regress-bad: the good runs failed"; exit 1; fi; \
	if runs pass | sweep $$bad/missing_bench none; then echo "regress-bad: a missing bench passed"; exit 1; fi; \
	if : | sweep $(REGRESS_CASES)/bench_stub.sh empty; then echo "regress-bad: an empty run list passed"; exit 1; fi; \
	sed -n '2,3p' $$bad/all/summary.txt; \
	echo "regress-bad: every planted failure was refused with its verdict, and the good runs passed"
