# CHECKS
# Each check is a make target of its own. The bad-input targets pass only when their check refuses the input.
CI_DIR := $(ROOT)/$(BUILD)/ci
CI_CHECKS := ci-function place flow-checks-bad views-checks-bad eq-synth eq-place ci-early layout-check synth-check-bad eq-bad layout-check-bad \
  final-checks-bad ci-scan ci-reset units-bad regress-bad clock-slew-bad

.PHONY: ci ci-function ci-early
ci:
	@mkdir -p $(CI_DIR); passed=0; failed=0; failures=""; start=$$(date +%s); \
	for check in $(CI_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$check"; fi; \
	done; \
	echo "=== $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failures" ]; then echo "failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Sign-off's verdict for --only and --early is PARTIAL at best, which exits 0; a failed check exits 1.
ci-function:
	signoff run signoff/sector_agent.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/so_function

ci-early: place
	signoff run signoff/sector_agent.toml --early $(BUILD)/flow/place/sector_agent.def --out $(CI_DIR)/so_early

# The scan shift and reset runs take the placed netlist here, since CI builds no final layout.
.PHONY: ci-scan ci-reset
ci-scan: place
	$(MAKE) --no-print-directory sim-placed-netlist
	$(MAKE) --no-print-directory scan-shift scan-shift-bad GATE_NETLIST=$(SIM_PLACED_NETLIST)

ci-reset: place
	$(MAKE) --no-print-directory sim-placed-netlist
	$(MAKE) --no-print-directory four-state four-state-bad GATE_NETLIST=$(SIM_PLACED_NETLIST)

# The count by unit must add up to the synthesis count, and refuses a count that differs.
.PHONY: units-bad
units-bad:
	python3 scripts/unit_cells.py tests/cases/synth/units_small.v tests/cases/synth/units_small_count.txt > /dev/null
	! python3 scripts/unit_cells.py tests/cases/synth/units_small.v tests/cases/synth/units_small_count_bad.txt
