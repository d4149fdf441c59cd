# BENCH SOURCES
# Every run of design.json's bench list is built and judged here as the sign-off bench check does: Verilator with
# --binary --timing, +period_ns of the first clock appended, and BENCH PASS as the last line of the run.
-include $(ROOT)/tools/bench.mk

BENCH_DIR    := $(ROOT)/$(BUILD)/tb
BENCH_JSON   := $(ROOT)/design.json
BENCH_QUERY   = python3 -c 'import json, sys; d = json.load(open("$(BENCH_JSON)")); print($(1))'
BENCH_TOP    := $(shell $(call BENCH_QUERY,d["bench"]["top"]))
BENCH_PERIOD := $(shell $(call BENCH_QUERY,d["clocks"][0]["period_ns"]))
BENCH_SOURCES = $(addprefix $(ROOT)/,$(shell $(call BENCH_QUERY," ".join(d["files"] + d["bench"]["files"])))) \
                $(wildcard $(ROOT)/macros/*.sv)
BENCH_THREADS ?= 4

# The clock gate's kit cell comes from the installed platform as a library, so that none of its modules is a top.
FLOW_HOME   ?= /opt/orfs/flow
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# VERILATOR BUILD
BENCH_BIN := $(BENCH_DIR)/obj/V$(BENCH_TOP)

$(BENCH_BIN): $(BENCH_SOURCES) $(BENCH_JSON)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -v $(BENCH_CELLS) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -A4 '%Error' $(BENCH_DIR)/build.log | head -40; exit 1; }

# RUNS
# A run passes only when its last line of its own is BENCH PASS; Verilator's closing report lines start with "- ".
BENCH_JUDGE = tail -n 1 <(grep -v '^- ' $(1)) | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1)

.PHONY: bench bench-sim bench-bad
bench: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs; status=0; total=0; \
	while IFS= read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); log=$(BENCH_DIR)/logs/$$name.log; \
	  start=$$(date +%s.%N); \
	  timeout 120 $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  took=$$(echo "$$(date +%s.%N) - $$start" | bc); total=$$(echo "$$total + $$took" | bc); \
	  if $(call BENCH_JUDGE,$$log); then verdict=pass; else verdict=FAIL; status=1; fi; \
	  printf '%-34s %-4s %6.1f s  %s\n' "$$name" "$$verdict" "$$took" "$$(grep -m1 '^SUMMARY' $$log | cut -c9-)"; \
	  grep -h '^FIGURE' $$log | sed 's/^/    /'; \
	  [ $$verdict = pass ] || grep -m3 -E 'ERROR|Error|BENCH FAIL' $$log | cut -c1-240 | sed 's/^/    /'; \
	done < <($(call BENCH_QUERY,"\n".join(d["bench"]["plusargs"]))); \
	printf 'bench total %.1f s\n' "$$total"; exit $$status

# The same runs in the team simulator, four-state, then the reset run again from three random start states. The
# simulator prints its own lines after the bench's, so a run passes on its exit status and a BENCH PASS line.
bench-sim:
	@test -n "$(SIM_BENCH_ARGS)" || { echo "bench-sim: the simulator bindings (SIM_BENCH_ARGS) are not defined"; exit 1; }
	@mkdir -p $(BENCH_DIR)/sim; printf '%s\n' $(BENCH_SOURCES) "-v $(BENCH_CELLS)" > $(BENCH_DIR)/sim/files.f; status=0; \
	run() { \
	  log=$(BENCH_DIR)/sim/$$1.log; \
	  ( cd $(BENCH_DIR)/sim && timeout 900 $(SIM) $(call SIM_BENCH_ARGS,files.f,$(BENCH_TOP),1) $$2 +period_ns=$(BENCH_PERIOD) ) > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; else verdict=FAIL; status=1; fi; \
	  printf '%-34s %-4s %s\n' "$$1" "$$verdict" "$$(grep -m1 '^SUMMARY' $$log | cut -c9-)"; \
	}; \
	while IFS= read -r args; do \
	  run "$$(echo "$$args" | tr -d '+' | tr ' ' ',')" "$$args"; \
	done < <($(call BENCH_QUERY,"\n".join(d["bench"]["plusargs"]))); \
	for start in 1 2 3; do \
	  run "test=reset,start=$$start" "+test=reset $(call SIM_RANDOM_START,$$start)"; \
	done; exit $$status

# The reset run again from three random start states of every variable, in a build that leaves them unknown.
BENCH_X_BIN := $(BENCH_DIR)/objx/V$(BENCH_TOP)

$(BENCH_X_BIN): $(BENCH_SOURCES) $(BENCH_JSON)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
	  --x-initial unique --x-assign unique --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/objx -v $(BENCH_CELLS) \
	  $(BENCH_SOURCES) > $(BENCH_DIR)/buildx.log 2>&1 || { grep -A4 '%Error' $(BENCH_DIR)/buildx.log | head -40; exit 1; }

.PHONY: bench-starts
bench-starts: $(BENCH_X_BIN)
	@mkdir -p $(BENCH_DIR)/logs; status=0; \
	for start in 1 2 3; do \
	  log=$(BENCH_DIR)/logs/test=reset,start=$$start.log; \
	  timeout 120 $(BENCH_X_BIN) +test=reset +verilator+rand+reset+2 +verilator+seed+$$start +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  if $(call BENCH_JUDGE,$$log); then verdict=pass; else verdict=FAIL; status=1; fi; \
	  printf '%-34s %-4s %s\n' "test=reset,start=$$start" "$$verdict" "$$(grep -m1 '^SUMMARY' $$log | cut -c9-)"; \
	done; exit $$status

# The judge must reject a run whose bench reports a failure.
bench-bad:
	@mkdir -p $(BENCH_DIR)/bad; printf 'ERROR cycle=1 planted\nBENCH FAIL\n- Verilator: $$finish\n' > $(BENCH_DIR)/bad/fail.log; \
	printf 'BENCH PASS\nBENCH FAIL\n' > $(BENCH_DIR)/bad/both.log; : > $(BENCH_DIR)/bad/empty.log; \
	for log in fail both empty; do \
	  if $(call BENCH_JUDGE,$(BENCH_DIR)/bad/$$log.log); then echo "bench-bad: $$log.log judged a pass"; exit 1; fi; \
	done; echo "bench-bad: every planted failure was rejected"

# PROOFS FOR MUTANTS OUT OF THE BENCH'S REACH
# Each proof must pass and its planted variant must fail on the assertion it plants, so an error, a time-out or an
# undecided induction is a miss.
BENCH_PROOF_DIR := $(ROOT)/$(BUILD)/tb/proof
BENCH_PROOFS    := retry_half

.PHONY: bench-proof
bench-proof:
	@mkdir -p $(BENCH_PROOF_DIR); status=0; \
	for proof in $(BENCH_PROOFS); do \
	  rm -rf $(BENCH_PROOF_DIR)/$$proof $(BENCH_PROOF_DIR)/$$proof.planted; \
	  ( cd $(ROOT)/tests/cases/$$proof && timeout 600 sby -f -d $(BENCH_PROOF_DIR)/$$proof $$proof.sby prove ) \
	    > $(BENCH_PROOF_DIR)/$$proof.log 2>&1; code=$$?; \
	  if [ $$code -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $(BENCH_PROOF_DIR)/$$proof.log; then verdict=pass; \
	  else verdict=FAIL; status=1; fi; \
	  ( cd $(ROOT)/tests/cases/$$proof && timeout 600 sby -f -d $(BENCH_PROOF_DIR)/$$proof.planted $$proof.sby planted ) \
	    > $(BENCH_PROOF_DIR)/$$proof.planted.log 2>&1; code=$$?; \
	  if [ $$code -eq 2 ] && grep -q 'DONE (FAIL, rc=2)' $(BENCH_PROOF_DIR)/$$proof.planted.log \
	     && grep -q 'failed assertion' $(BENCH_PROOF_DIR)/$$proof.planted.log; then planted=rejected; \
	  else planted=MISSED; status=1; fi; \
	  printf '%-20s %-4s planted %s\n' "$$proof" "$$verdict" "$$planted"; \
	done; exit $$status
