# FINAL LAYOUT CHECKS
FINAL_DEF    ?= $(ROOT)/$(BUILD)/flow/final/sector_agent.def
FINAL_CHECK_DIR    := $(ROOT)/$(BUILD)/laychk
FINAL_LEFS    = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
FINAL_CONFIG := $(ROOT)/flow/config.mk
CHECK_FINAL  := python3 -B $(ROOT)/scripts/check_final.py
SLVT_MAX_PCT ?= 32
PIN_ORDER    := $(ROOT)/doc/pin_order.txt

# The outline is fixed at RTL freeze, and its die height is a setting of the floorplan. The die is twice as wide, and the
# utilization check fails while no frozen die is given.
FROZEN_DIE   ?= $(if $(FROZEN_DIE_HEIGHT),$(shell python3 -c 'print(round(2 * $(FROZEN_DIE_HEIGHT), 3))') $(FROZEN_DIE_HEIGHT))

FINAL_SLVT        = $(CHECK_FINAL) slvt $(FINAL_DEF) $(FINAL_LEFS) --limit $(SLVT_MAX_PCT)
FINAL_UTILIZATION = $(CHECK_FINAL) utilization $(FINAL_DEF) $(FINAL_CONFIG) $(FINAL_LEFS) --die "$(FROZEN_DIE)"
FINAL_RESERVED    = $(CHECK_FINAL) reserved $(FINAL_DEF) $(FINAL_CONFIG) $(FINAL_LEFS)
FINAL_PINS        = $(CHECK_FINAL) pins $(FINAL_DEF) $(PIN_ORDER)

.PHONY: final-checks final-slvt final-utilization final-reserved final-pins pin-order final-checks-bad

# Every check runs, and the target fails if any of them failed.
final-checks:
	@mkdir -p $(FINAL_CHECK_DIR); failed=""; \
	echo "=== SLVT share"; $(FINAL_SLVT) | tee $(FINAL_CHECK_DIR)/slvt.txt; [ $${PIPESTATUS[0]} -eq 0 ] || failed="$$failed slvt"; \
	echo "=== utilization"; $(FINAL_UTILIZATION) | tee $(FINAL_CHECK_DIR)/utilization.txt; [ $${PIPESTATUS[0]} -eq 0 ] || failed="$$failed utilization"; \
	echo "=== reserved tracks"; $(FINAL_RESERVED) | tee $(FINAL_CHECK_DIR)/reserved.txt; [ $${PIPESTATUS[0]} -eq 0 ] || failed="$$failed reserved"; \
	echo "=== pin order"; $(FINAL_PINS) | tee $(FINAL_CHECK_DIR)/pins.txt; [ $${PIPESTATUS[0]} -eq 0 ] || failed="$$failed pins"; \
	if [ -n "$$failed" ]; then echo "final checks failed:$$failed"; exit 1; fi; \
	echo "final checks: all pass"

final-slvt:
	@mkdir -p $(FINAL_CHECK_DIR)
	@set -o pipefail; $(FINAL_SLVT) | tee $(FINAL_CHECK_DIR)/slvt.txt

final-utilization:
	@mkdir -p $(FINAL_CHECK_DIR)
	@set -o pipefail; $(FINAL_UTILIZATION) | tee $(FINAL_CHECK_DIR)/utilization.txt

final-reserved:
	@mkdir -p $(FINAL_CHECK_DIR)
	@set -o pipefail; $(FINAL_RESERVED) | tee $(FINAL_CHECK_DIR)/reserved.txt

final-pins:
	@mkdir -p $(FINAL_CHECK_DIR)
	@set -o pipefail; $(FINAL_PINS) | tee $(FINAL_CHECK_DIR)/pins.txt

# PIN ORDER
PIN_ORDER_DEF ?= $(FINAL_DEF)

pin-order:
	python3 -B $(ROOT)/scripts/pin_order.py $(PIN_ORDER_DEF) $(PIN_ORDER)

# BAD CASES
# Each check must refuse its bad case with its own message, and every check must fail on a DEF that is not there.
# The SLVT case holds 3 SLVT cells among 8, with taps, fill and decap that would bring the share under the limit
# if they were counted.
FINAL_BAD := $(ROOT)/tests/cases/final_bad
BAD_OUT   := $(FINAL_CHECK_DIR)/bad

final-checks-bad:
	@mkdir -p $(BAD_OUT)
	@! $(CHECK_FINAL) slvt $(FINAL_BAD)/slvt_over.def $(FINAL_LEFS) --limit $(SLVT_MAX_PCT) > $(BAD_OUT)/slvt.txt
	@grep -q "^FAIL SLVT share 37.50 % (3 of 8 cells) is over the limit of 32 %" $(BAD_OUT)/slvt.txt \
	  && echo "SLVT share over the limit, taps and fill left out: found"
	@! $(CHECK_FINAL) utilization $(FINAL_BAD)/outline.def $(FINAL_CONFIG) $(FINAL_LEFS) --die "10.8 5.4" > $(BAD_OUT)/outline.txt
	@grep -q "^FAIL die 8.100 x 5.400 um is not 2:1" $(BAD_OUT)/outline.txt && echo "die not 2:1: found"
	@grep -q "^FAIL die 8.100 x 5.400 um differs from the frozen die 10.800 x 5.400 um" $(BAD_OUT)/outline.txt \
	  && echo "die other than the frozen one: found"
	@grep -q "^FAIL core .* is not 2.160 um inside the die on its west side" $(BAD_OUT)/outline.txt \
	  && echo "core off the margin: found"
	@grep -q "^FAIL utilization 70.42 %.* over the limit of 66 %" $(BAD_OUT)/outline.txt && echo "utilization over the limit: found"
	@! $(CHECK_FINAL) utilization $(FINAL_BAD)/outline.def $(FINAL_CONFIG) $(FINAL_LEFS) > $(BAD_OUT)/no_frozen_die.txt
	@grep -q "^FAIL no frozen die is given" $(BAD_OUT)/no_frozen_die.txt && echo "no frozen die: found"
	@! $(CHECK_FINAL) reserved $(FINAL_BAD)/reserved_m7.def $(FINAL_CONFIG) $(FINAL_LEFS) > $(BAD_OUT)/reserved.txt
	@grep -q "^FAIL special net VDD: M7 " $(BAD_OUT)/reserved.txt && echo "supply stripe on a reserved track: found"
	@grep -q "^FAIL net on_track: M7 " $(BAD_OUT)/reserved.txt && echo "wire on a reserved track: found"
	@grep -q "^FAIL net end_extension: M7 " $(BAD_OUT)/reserved.txt && echo "wire reaching a reserved track by its end: found"
	@grep -q "^FAIL net rule_via_pad: M7 " $(BAD_OUT)/reserved.txt && echo "pad of a generated via on a reserved track: found"
	@grep -q "^FAIL net kit_via_pad: M7 " $(BAD_OUT)/reserved.txt && echo "pad of a kit via on a reserved track: found"
	@grep -q "^FAIL net after_via: M7 " $(BAD_OUT)/reserved.txt && echo "wire after a via on a reserved track: found"
	@grep -q "^FAIL pin spare_m7: M7 " $(BAD_OUT)/reserved.txt && echo "pin on a reserved track: found"
	@grep -q "^reserved tracks: FAIL, 7 findings" $(BAD_OUT)/reserved.txt && ! grep -q -E "VSS|between_tracks|spare_ok" $(BAD_OUT)/reserved.txt \
	  && echo "shapes between reserved tracks: kept"
	@! $(CHECK_FINAL) reserved $(FINAL_BAD)/unparsed.def $(FINAL_CONFIG) $(FINAL_LEFS) > $(BAD_OUT)/unparsed.txt
	@grep -q "^FAIL net broken cannot be parsed: via VIA99 is not defined" $(BAD_OUT)/unparsed.txt && echo "undefined via: stopped"
	@! $(CHECK_FINAL) pins $(FINAL_BAD)/pin_edges.def $(FINAL_BAD)/pin_edges_order.txt > $(BAD_OUT)/pins.txt
	@grep -q "^FAIL h2d_rsp_valid is on the south edge, not north" $(BAD_OUT)/pins.txt && echo "host pin on the south edge: found"
	@grep -q "^FAIL spare_in has no edge rule" $(BAD_OUT)/pins.txt && echo "port without an edge rule: found"
	@grep -q "^FAIL north edge, index 0: the DEF has h2d_req_valid" $(BAD_OUT)/pins.txt && echo "pins out of the committed order: found"
	@! $(CHECK_FINAL) slvt $(FINAL_BAD)/missing.def $(FINAL_LEFS) > $(BAD_OUT)/missing_slvt.txt
	@! $(CHECK_FINAL) utilization $(FINAL_BAD)/missing.def $(FINAL_CONFIG) $(FINAL_LEFS) > $(BAD_OUT)/missing_utilization.txt
	@! $(CHECK_FINAL) reserved $(FINAL_BAD)/missing.def $(FINAL_CONFIG) $(FINAL_LEFS) > $(BAD_OUT)/missing_reserved.txt
	@! $(CHECK_FINAL) pins $(FINAL_BAD)/missing.def $(PIN_ORDER) > $(BAD_OUT)/missing_pins.txt
	@test $$(grep -l "^FAIL cannot read .*missing.def" $(BAD_OUT)/missing_*.txt | wc -l) -eq 4 && echo "missing DEF: stopped by every check"

# CLOCK SLEW
# Every pin of the clock network in each mode and at each corner, one session each, against the mode's clock-path
# limit. A session that ends without its verdict line fails like one over the limit.
CLOCK_SLEW_DIR    := $(FINAL_CHECK_DIR)/clock_slew
CLOCK_SLEW_DB     ?= $(ROOT)/$(BUILD)/flow/final/sector_agent.odb
CLOCK_SLEW_SPEF   ?= $(ROOT)/$(BUILD)/flow/final/sector_agent.spef
CLOCK_SLEW_MODES  ?= func shift
CLOCK_SLEW_SCRIPT := $(ROOT)/scripts/clock_slew.tcl
CLOCK_SLEW_slow    = $(SLOW_LIB_FILES)
CLOCK_SLEW_typical = $(subst _SS_,_TT_,$(SLOW_LIB_FILES))
CLOCK_SLEW_fast    = $(FAST_LIB_FILES)

.PHONY: clock-slew clock-slew-bad

clock-slew:
	@mkdir -p $(CLOCK_SLEW_DIR); failed=""; \
	for mode in $(CLOCK_SLEW_MODES); do for corner in slow typical fast; do \
	  report=$(CLOCK_SLEW_DIR)/$${mode}_$${corner}.txt; rm -f $$report; start=$$(date +%s); \
	  case $$corner in slow) libs="$(CLOCK_SLEW_slow)";; typical) libs="$(CLOCK_SLEW_typical)";; fast) libs="$(CLOCK_SLEW_fast)";; esac; \
	  CLOCK_SLEW_MODE=$$mode CLOCK_SLEW_CORNER=$$corner CLOCK_SLEW_LIBS="$$libs" CLOCK_SLEW_LAYOUT=$(CLOCK_SLEW_DB) \
	    CLOCK_SLEW_SPEF=$(CLOCK_SLEW_SPEF) CLOCK_SLEW_SDC=$(ROOT)/flow/sdc/$$mode.sdc CLOCK_SLEW_REPORT=$$report \
	    $(PNR) -exit $(CLOCK_SLEW_SCRIPT) > $(CLOCK_SLEW_DIR)/$${mode}_$${corner}.log 2>&1; status=$$?; \
	  verdict=$$(grep -h "^clock slew $$mode $$corner: " $$report 2>/dev/null); \
	  if [ $$status -eq 0 ] && echo "$$verdict" | grep -q ": PASS,"; then echo "$$verdict ($$(( $$(date +%s) - start )) s)"; \
	  else echo "$${verdict:-clock slew $$mode $$corner: no verdict, exit $$status}"; grep -h "^ERROR" $(CLOCK_SLEW_DIR)/$${mode}_$${corner}.log; \
	    failed="$$failed $$mode/$$corner"; fi; \
	done; done; \
	if [ -n "$$failed" ]; then echo "clock slew failed:$$failed"; exit 1; fi; \
	echo "clock slew: all pass"

# Each case must fail with its own finding, and the tree under the Liberty limit must pass, so that the check is seen
# to tell them apart. The leaf net of the case tree is long and carries the macro.
CLOCK_SLEW_BAD := $(ROOT)/tests/cases/clock_slew
CLOCK_SLEW_OUT := $(CLOCK_SLEW_DIR)/bad
CLOCK_SLEW_CASE_LEFS := $(TECH_LEF) $(SC_LEF) $(PLATFORM_DIR)/lef/fakeram7_256x34.lef

# clock_slew_case(name, layout, parasitics, constraints)
define clock_slew_case
CLOCK_SLEW_MODE=case CLOCK_SLEW_CORNER=slow CLOCK_SLEW_LIBS="$(CLOCK_SLEW_slow)" CLOCK_SLEW_LEFS="$(CLOCK_SLEW_CASE_LEFS)" \
  CLOCK_SLEW_LAYOUT=$(CLOCK_SLEW_BAD)/$(2) CLOCK_SLEW_SPEF=$(CLOCK_SLEW_BAD)/$(3) CLOCK_SLEW_SDC=$(CLOCK_SLEW_BAD)/$(4) \
  CLOCK_SLEW_REPORT=$(CLOCK_SLEW_OUT)/$(1).txt $(PNR) -exit $(CLOCK_SLEW_SCRIPT) > $(CLOCK_SLEW_OUT)/$(1).log 2>&1
endef

clock-slew-bad:
	@rm -rf $(CLOCK_SLEW_OUT) && mkdir -p $(CLOCK_SLEW_OUT)
	@$(call clock_slew_case,kit_limit,tree.def,tree.spef,limit_320.sdc)
	@grep -q "^clock slew case slow: PASS, worst 244.0 ps at r_leaf_1/CLK, limit 320 ps, 14 pins" $(CLOCK_SLEW_OUT)/kit_limit.txt \
	  && echo "tree under the Liberty limit: passed"
	@! $(call clock_slew_case,over,tree.def,tree.spef,limit_60.sdc)
	@grep -q "^FAIL macro u_ram/clk at 202.0 ps is over 60 ps" $(CLOCK_SLEW_OUT)/over.txt && echo "macro pin over the limit: found"
	@grep -q "^FAIL buffer clkbuf_leaf/Y at 243.1 ps is over 60 ps" $(CLOCK_SLEW_OUT)/over.txt && echo "buffer output over the limit: found"
	@grep -q "^FAIL gate u_gate.u_icg/GCLK at 62.3 ps is over 60 ps" $(CLOCK_SLEW_OUT)/over.txt && echo "clock gate output over the limit: found"
	@grep -q "^clock slew case slow: FAIL, 7 findings" $(CLOCK_SLEW_OUT)/over.txt && ! grep -q "FAIL .*r_plain_0" $(CLOCK_SLEW_OUT)/over.txt \
	  && echo "pins under the limit: kept"
	@! $(call clock_slew_case,no_limit,tree.def,tree.spef,no_limit.sdc)
	@grep -q "^ERROR: .*no_limit.sdc has 0 clock-path transition limits, not one" $(CLOCK_SLEW_OUT)/no_limit.log && echo "no clock-path limit: stopped"
	@! $(call clock_slew_case,variable,tree.def,tree.spef,limit_variable.sdc)
	@grep -q "^ERROR: cannot parse the clock-path transition line" $(CLOCK_SLEW_OUT)/variable.log && echo "limit that is not a number: stopped"
	@! $(call clock_slew_case,unannotated,tree.def,tree_no_leaf.spef,limit_320.sdc)
	@grep -q "^FAIL clock net driver clkbuf_leaf/Y has no parasitics" $(CLOCK_SLEW_OUT)/unannotated.txt && echo "clock net without parasitics: found"
	@! $(call clock_slew_case,unclocked,unclocked.def,unclocked.spef,limit_320.sdc)
	@grep -q "^FAIL clock pin r_leaf_1/CLK is reached by no clock" $(CLOCK_SLEW_OUT)/unclocked.txt && echo "register clock pin off the clock: found"
	@! $(call clock_slew_case,missing,tree.def,missing.spef,limit_320.sdc)
	@grep -q "^ERROR: cannot read .*missing.spef" $(CLOCK_SLEW_OUT)/missing.log && echo "missing parasitics: stopped"
