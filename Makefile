# Sector agent slice: every result is rebuilt from these rules.
SHELL := /bin/bash
ROOT  := $(CURDIR)
BUILD := build

.PHONY: all
all: place

# TOOL BINDINGS
-include tools/tools.mk
-include tools/sim.mk

# LAYOUT STAGES
-include flow/flow.mk
-include flow/eco.mk

# TESTBENCH
-include tb/tb.mk
-include tb/regress.mk

# PROTOCOL MODELS
-include model/model.mk

# CHECKS
-include .ci/ci.mk

# FINAL LAYOUT CHECKS
-include scripts/final.mk

# HAND-OFF VIEW CHECKS
-include scripts/views.mk

# SIGN-OFF
# Every level from a clean checkout to GDS, then the sign-off command on the whole configuration and the project's own
# checks of what it does not measure. Each step runs even when one before it fails, and the summary counts them.
SIGNOFF_OUT := $(BUILD)/signoff/sector_agent
# A sign-off run takes 12 to 15 GB for the command and 3 to 6 GB for each timing job it starts, so two runs side by
# side do not fit in a machine of 47 GB (the ECO's run was ended by the kernel in the make of db5ca14). The frozen
# design's run and the ECO's therefore take the same lock and run one after the other, while the ECO is built beside
# the first.
SIGNOFF_THREADS ?= 6
SIGNOFF_LOCK := $(BUILD)/signoff.lock
SIGNOFF_STEPS := signoff-run views views-check views-bad final-checks clock-slew scan-shift four-state regress

# The merge-logic ECO reads only the frozen routed database, so once the frozen GDS stands its whole run (flow/eco.mk)
# goes on beside the frozen design's steps, with its output held in a log of its own and shown at the end.
ECO_SIGNOFF_LOG := $(BUILD)/eco_signoff_steps.log

.PHONY: signoff signoff-run
signoff:
	@passed=0; failed=0; failures=""; start=$$(date +%s); \
	echo "=== gds"; \
	if $(MAKE) --no-print-directory gds; then \
	  passed=1; \
	  $(MAKE) --no-print-directory eco-signoff > $(ECO_SIGNOFF_LOG) 2>&1 & eco=$$!; \
	  for step in $(SIGNOFF_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	  done; \
	  wait $$eco; eco_status=$$?; \
	  echo "=== eco-signoff"; cat $(ECO_SIGNOFF_LOG); \
	  if [ $$eco_status -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); failures="$$failures eco-signoff"; fi; \
	else \
	  failed=1; failures=" gds (nothing after it ran)"; \
	fi; \
	echo "=== $$(( $$(date +%s) - start )) s"; \
	for log in $(BUILD)/signoff.log $(BUILD)/signoff_eco.log; do \
	  echo "verdict in $$log: $$(grep -E '^SIGNOFF [A-Z]+' $$log 2>/dev/null | tail -n 1 | cut -c1-60)"; done; \
	if [ -n "$$failures" ]; then echo "failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The step passes only on SIGNOFF PASS. SIGNOFF OPEN and SIGNOFF PARTIAL exit 0 from the command, but neither is
# signed off. SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv, for a run that is to be committed.
SIGNOFF_VERDICT = verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(1) | tail -n 1); echo "verdict of $(2): $${verdict:-none}"; \
	  [ $$status -eq 0 ] && echo "$$verdict" | grep -q '^SIGNOFF PASS'

signoff-run: gds
	flock $(SIGNOFF_LOCK) signoff run signoff/sector_agent.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) > $(BUILD)/signoff.log 2>&1; status=$$?; \
	  tail -40 $(BUILD)/signoff.log; $(call SIGNOFF_VERDICT,$(BUILD)/signoff.log,sector_agent)
