# HAND-OFF VIEW CHECKS
# Each view is read back by the tool that a top level would read it with and compared with the layout it came from.
# The views and the source database are those of make views, VIEWS_SOURCE and VIEWS_DIR included.
VIEWS_CHECK_DIR := $(VIEWS_DIR)/check
VIEWS_PORTS     ?= $(SYNTH_NETLIST)
VIEWS_LEFS       = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
CHECK_VIEWS     := python3 -B $(ROOT)/scripts/check_views.py
VIEWS_READ      := $(ROOT)/scripts/views_read.tcl
VIEWS_TIMING    := $(ROOT)/scripts/views_timing.tcl

# Slacks at the ports from the model in a wrapper and from the flat block may differ by this much. On the layout of
# 6fbf065 they agreed within 3.2 ps at every corner, both sides timed without clock reconvergence credit.
VIEWS_TOLERANCE ?= 5
# The clock ports are left out, because their slack is that of the clock network, which the model holds as insertion
# delay. The setup of scan_en is left out, because its bound ignores clock latency, which the model has already taken
# off its setup arc.
VIEWS_SKIP       := clk apb_clk
VIEWS_SKIP_SETUP := scan_en

.PHONY: views-check views-abstract views-netlist views-timing views-spef views-sdc views-pins

# Every check runs, and the target fails if any of them failed.
VIEWS_CHECKS := views-abstract views-netlist views-timing views-spef views-sdc views-pins
views-check:
	@failed=""; for check in $(VIEWS_CHECKS); do \
	  echo "=== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "views checks failed:$$failed"; exit 1; fi; \
	echo "views checks: all pass"

# ABSTRACT AND NETLIST
# The wrapper instantiates the block once, with a port of the same name for each of its ports.
$(VIEWS_CHECK_DIR)/wrapper.v: $(VIEWS_DIR)/$(TOP).v $(ROOT)/scripts/views_wrapper.py
	@mkdir -p $(@D)
	python3 -B $(ROOT)/scripts/views_wrapper.py $< $@

# views_read(kind, report, variables)
define views_read
VIEWS_READ=$(1) $(3) $(PNR) -exit $(VIEWS_READ) > $(VIEWS_CHECK_DIR)/$(2).log 2>&1; status=$$?; \
  grep -E "^(views read|ERROR|FOUND|unannotated)" $(VIEWS_CHECK_DIR)/$(2).log; \
  grep -q "^views read $(1): " $(VIEWS_CHECK_DIR)/$(2).log && [ $$status -eq 0 ]
endef

VIEWS_ABSTRACT ?= $(VIEWS_DIR)/$(TOP).lef
views-abstract: $(VIEWS_CHECK_DIR)/wrapper.v
	@$(call views_read,abstract,abstract_read,VIEWS_NETLIST=$(VIEWS_CHECK_DIR)/wrapper.v VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_FILE=$(VIEWS_ABSTRACT))
	@set -o pipefail; $(CHECK_VIEWS) abstract $(VIEWS_ABSTRACT) --def $(VIEW_SOURCE)/$(TOP).def --netlist $(VIEWS_DIR)/$(TOP).v \
	  --ports $(VIEWS_PORTS) --config $(ROOT)/flow/config.mk --tech-lef $(TECH_LEF) | tee $(VIEWS_CHECK_DIR)/abstract.txt

VIEWS_NETLIST ?= $(VIEWS_DIR)/$(TOP).v
views-netlist:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@$(call views_read,netlist,netlist_read,VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_LIBS="$(SLOW_LIB_FILES)")

# TIMING MODELS
# For each corner the flat block and the model in the wrapper are timed in sessions of their own, with that corner's
# libraries, and their slacks are compared port by port.
VIEWS_MODEL_DIR ?= $(VIEWS_DIR)

# views_timing(corner, side, variables)
define views_timing
VIEWS_SIDE=$(2) VIEWS_LIBS="$(VIEW_LIBS_$(1))" VIEWS_SDC=$(ROOT)/flow/sdc/func.sdc VIEWS_REPORT=$(VIEWS_CHECK_DIR)/timing_$(1)_$(2).txt $(3) \
  $(PNR) -exit $(VIEWS_TIMING) > $(VIEWS_CHECK_DIR)/timing_$(1)_$(2).log 2>&1 \
  || { grep "^ERROR" $(VIEWS_CHECK_DIR)/timing_$(1)_$(2).log; echo "views timing $(1) $(2): no slacks"; exit 1; }
endef

views-timing-%: $(VIEWS_CHECK_DIR)/wrapper.v
	@rm -f $(VIEWS_CHECK_DIR)/timing_$*_flat.txt $(VIEWS_CHECK_DIR)/timing_$*_model.txt
	@$(call views_timing,$*,flat,VIEWS_DB=$(VIEW_SOURCE)/$(TOP).odb VIEWS_SPEF=$(VIEW_SOURCE)/$(TOP).spef)
	@$(call views_timing,$*,model,VIEWS_WRAPPER=$< VIEWS_MODEL=$(or $(VIEWS_MODEL),$(VIEWS_MODEL_DIR)/$(TOP)_$*.lib) \
	  VIEWS_CLOCKS=$(or $(VIEWS_CLOCKS),$(VIEWS_MODEL_DIR)/$(TOP)_$*.clocks))
	@set -o pipefail; $(CHECK_VIEWS) timing $(VIEWS_CHECK_DIR)/timing_$*_flat.txt $(VIEWS_CHECK_DIR)/timing_$*_model.txt --corner $* \
	  --tolerance $(VIEWS_TOLERANCE) $(addprefix --skip ,$(VIEWS_SKIP)) $(addprefix --skip-setup ,$(VIEWS_SKIP_SETUP)) \
	  | tee $(VIEWS_CHECK_DIR)/timing_$*.txt

views-timing:
	@failed=""; for corner in $(VIEW_CORNERS); do \
	  $(MAKE) --no-print-directory views-timing-$$corner || failed="$$failed $$corner"; done; \
	[ -z "$$failed" ] || { echo "views timing failed at:$$failed"; exit 1; }

# PARASITICS AND CONSTRAINTS
views-spef:
	@mkdir -p $(VIEWS_CHECK_DIR); failed=""; for corner in $(VIEW_CORNERS); do \
	  libs="$(VIEW_LIBS_slow)"; [ $$corner = typical ] && libs="$(VIEW_LIBS_typical)"; [ $$corner = fast ] && libs="$(VIEW_LIBS_fast)"; \
	  $(call views_read,spef,spef_$$corner,VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_LIBS="$$libs" VIEWS_FILE=$(VIEWS_DIR)/$(TOP)_$$corner.spef) \
	    || failed="$$failed $$corner"; done; \
	[ -z "$$failed" ] || { echo "views spef failed at:$$failed"; exit 1; }

views-sdc:
	@mkdir -p $(VIEWS_CHECK_DIR); failed=""; for mode in $(VIEW_MODES); do \
	  $(call views_read,sdc,sdc_$$mode,VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_LIBS="$(SLOW_LIB_FILES)" VIEWS_FILE=$(VIEWS_DIR)/$(TOP)_$$mode.sdc) \
	    || failed="$$failed $$mode"; done; \
	[ -z "$$failed" ] || { echo "views sdc failed at:$$failed"; exit 1; }

# PIN ORDER
# The abstract's pins and the pin list written from the layout must both give the committed order.
views-pins:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@set -o pipefail; $(CHECK_VIEWS) pins $(VIEWS_ABSTRACT) $(PIN_ORDER) | tee $(VIEWS_CHECK_DIR)/pins.txt
	@tail -n +2 $(VIEWS_DIR)/$(TOP).pins > $(VIEWS_CHECK_DIR)/pins_written.txt; tail -n +2 $(PIN_ORDER) > $(VIEWS_CHECK_DIR)/pins_committed.txt; \
	  if cmp -s $(VIEWS_CHECK_DIR)/pins_written.txt $(VIEWS_CHECK_DIR)/pins_committed.txt; then \
	    echo "ok   $(TOP).pins lists the $$(grep -c '^ *[0-9]' $(VIEWS_CHECK_DIR)/pins_written.txt) pins of $(PIN_ORDER) below its title line"; \
	  else diff $(VIEWS_CHECK_DIR)/pins_committed.txt $(VIEWS_CHECK_DIR)/pins_written.txt | head -5; \
	    echo "FAIL $(TOP).pins differs from $(PIN_ORDER)"; exit 1; fi

# BAD VIEWS
# Broken copies of the views, each with one fault, must be refused with their own finding. The target succeeds only
# when every check fails on its copy. It needs the views of make views.
VIEWS_BAD := $(VIEWS_CHECK_DIR)/bad

.PHONY: views-bad
views-bad: $(VIEWS_CHECK_DIR)/wrapper.v
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	@python3 -B $(ROOT)/tests/cases/views/break_views.py $(VIEWS_DIR) $(VIEWS_BAD)
	@! $(CHECK_VIEWS) abstract $(VIEWS_BAD)/pin_renamed.lef --def $(VIEW_SOURCE)/$(TOP).def --netlist $(VIEWS_DIR)/$(TOP).v \
	  --ports $(VIEWS_PORTS) --config $(ROOT)/flow/config.mk --tech-lef $(TECH_LEF) > $(VIEWS_BAD)/pin_renamed.txt
	@grep -q "^FAIL port list h2d_req_valid has no pin in the abstract" $(VIEWS_BAD)/pin_renamed.txt \
	  && grep -q "^FAIL pin h2d_req_valid_copy of the abstract is not in the final netlist" $(VIEWS_BAD)/pin_renamed.txt \
	  && echo "abstract with a renamed pin: found"
	@! VIEWS_READ=abstract VIEWS_NETLIST=$< VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_FILE=$(VIEWS_BAD)/pin_renamed.lef \
	  $(PNR) -exit $(VIEWS_READ) > $(VIEWS_BAD)/pin_renamed_read.log 2>&1
	@grep -q "^ERROR: linking the wrapper to the abstract" $(VIEWS_BAD)/pin_renamed_read.log && echo "abstract with a renamed pin: not linked"
	@! $(CHECK_VIEWS) abstract $(VIEWS_BAD)/size.lef --def $(VIEW_SOURCE)/$(TOP).def --netlist $(VIEWS_DIR)/$(TOP).v \
	  --ports $(VIEWS_PORTS) --config $(ROOT)/flow/config.mk --tech-lef $(TECH_LEF) > $(VIEWS_BAD)/size.txt
	@grep -q "^FAIL size 303.940 x 151.470 um at origin (0 0) differs from the die 302.940 x 151.470 um" $(VIEWS_BAD)/size.txt \
	  && echo "abstract wider than the die: found"
	@! $(CHECK_VIEWS) abstract $(VIEWS_BAD)/obstruction.lef --def $(VIEW_SOURCE)/$(TOP).def --netlist $(VIEWS_DIR)/$(TOP).v \
	  --ports $(VIEWS_PORTS) --config $(ROOT)/flow/config.mk --tech-lef $(TECH_LEF) > $(VIEWS_BAD)/obstruction.txt
	@grep -q "^FAIL obstruction M7 (100.000 50.000) (101.000 51.000) comes within 0.048 um of the reserved track" $(VIEWS_BAD)/obstruction.txt \
	  && echo "obstruction on reserved tracks: found"
	@grep -q "^FAIL an obstruction (0.000 0.000) (302.940 151.470) covers supply pin VDD" $(VIEWS_BAD)/obstruction.txt \
	  && grep -q "^FAIL an obstruction (0.000 0.000) (302.940 151.470) covers supply pin VSS" $(VIEWS_BAD)/obstruction.txt \
	  && echo "obstruction over the supply pins: found"
	@! $(MAKE) --no-print-directory views-timing-slow VIEWS_CHECK_DIR=$(VIEWS_BAD)/clock_later VIEWS_MODEL=$(VIEWS_BAD)/clock_later.lib \
	  > $(VIEWS_BAD)/clock_later.txt 2>&1
	@grep -q "^FAIL .* setup slack .* differ by -2[0-9]\.[0-9]* ps" $(VIEWS_BAD)/clock_later.txt && grep -q "^timing model slow: FAIL" $(VIEWS_BAD)/clock_later.txt \
	  && echo "model with clock-to-output 20 ps late: found"
	@! $(MAKE) --no-print-directory views-timing-slow VIEWS_CHECK_DIR=$(VIEWS_BAD)/wrong_corner VIEWS_MODEL=$(VIEWS_DIR)/$(TOP)_typical.lib \
	  VIEWS_CLOCKS=$(VIEWS_DIR)/$(TOP)_typical.clocks > $(VIEWS_BAD)/wrong_corner.txt 2>&1
	@grep -q "^timing model slow: FAIL" $(VIEWS_BAD)/wrong_corner.txt && echo "model of the typical corner at the slow corner: found"
	@! $(MAKE) --no-print-directory views-timing-slow VIEWS_CHECK_DIR=$(VIEWS_BAD)/missing VIEWS_MODEL=$(VIEWS_BAD)/missing.lib \
	  > $(VIEWS_BAD)/missing.txt 2>&1
	@grep -q "^ERROR: cannot read .*missing.lib" $(VIEWS_BAD)/missing.txt && echo "missing model: stopped"
	@! VIEWS_READ=spef VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_LIBS="$(SLOW_LIB_FILES)" VIEWS_FILE=$(VIEWS_BAD)/net_missing.spef \
	  $(PNR) -exit $(VIEWS_READ) > $(VIEWS_BAD)/net_missing.log 2>&1
	@grep -q "^unannotated: net of h2d_req_valid" $(VIEWS_BAD)/net_missing.log && grep -q "^ERROR: 1 nets unannotated" $(VIEWS_BAD)/net_missing.log \
	  && echo "parasitics without one net: found"
	@! VIEWS_READ=sdc VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_LIBS="$(SLOW_LIB_FILES)" VIEWS_FILE=$(VIEWS_BAD)/unmatched.sdc \
	  $(PNR) -exit $(VIEWS_READ) > $(VIEWS_BAD)/unmatched.log 2>&1
	@grep -q "^ERROR: 1 warnings and errors reading" $(VIEWS_BAD)/unmatched.log && echo "constraints naming a port that does not exist: found"
	@! VIEWS_READ=netlist VIEWS_NETLIST=$(VIEWS_BAD)/unknown_cell.v VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_LIBS="$(SLOW_LIB_FILES)" \
	  $(PNR) -exit $(VIEWS_READ) > $(VIEWS_BAD)/unknown_cell.log 2>&1
	@grep -q "^ERROR: linking the netlist: .*BUFx2_ASAP7_75t_Q" $(VIEWS_BAD)/unknown_cell.log && echo "netlist with an unknown cell: found"
	@! $(CHECK_VIEWS) pins $(VIEWS_ABSTRACT) $(VIEWS_BAD)/pin_order_swapped.txt > $(VIEWS_BAD)/pins.txt
	@grep -q "^FAIL north edge: 2 of [0-9]* positions differ" $(VIEWS_BAD)/pins.txt && echo "pin order with two pins swapped: found"

# SMALL CASES
# The same checks on a small abstract, pin list and slack lists in tests/cases/views/small, which need no layout, so
# that CI sees each check pass on a sound case and refuse each fault.
VIEWS_CASES := $(ROOT)/tests/cases/views/small
VIEWS_CASES_OUT := $(ROOT)/$(BUILD)/views_cases

# views_case(name, lef)
define views_case
$(CHECK_VIEWS) abstract $(VIEWS_CASES)/$(2) --def $(VIEWS_CASES)/block.def --netlist $(VIEWS_CASES)/ports.v \
  --ports $(VIEWS_CASES)/ports.v --config $(ROOT)/flow/config.mk --tech-lef $(TECH_LEF) > $(VIEWS_CASES_OUT)/$(1).txt
endef

.PHONY: views-checks-bad
views-checks-bad:
	@rm -rf $(VIEWS_CASES_OUT) && mkdir -p $(VIEWS_CASES_OUT)
	@$(call views_case,good,good.lef) && grep -q "^abstract: pass" $(VIEWS_CASES_OUT)/good.txt && echo "sound abstract: passed"
	@$(CHECK_VIEWS) pins $(VIEWS_CASES)/good.lef $(VIEWS_CASES)/order.txt > $(VIEWS_CASES_OUT)/order.txt && echo "sound pin order: passed"
	@$(CHECK_VIEWS) timing $(VIEWS_CASES)/flat.txt $(VIEWS_CASES)/model.txt --corner slow --tolerance $(VIEWS_TOLERANCE) \
	  > $(VIEWS_CASES_OUT)/model.txt && echo "model within the tolerance: passed"
	@! $(call views_case,size,size.lef)
	@grep -q "^FAIL size 11.000 x 5.000 um at origin (0 0) differs from the die 10.000 x 5.000 um" $(VIEWS_CASES_OUT)/size.txt \
	  && echo "abstract wider than the die: found"
	@! $(call views_case,pins,pins.lef)
	@grep -q "^FAIL port list st_ready has no pin in the abstract" $(VIEWS_CASES_OUT)/pins.txt \
	  && grep -q "^FAIL pin st_readz of the abstract is not in the final netlist" $(VIEWS_CASES_OUT)/pins.txt \
	  && grep -q "^FAIL pin apb_psel is OUTPUT in the abstract and input in the port list" $(VIEWS_CASES_OUT)/pins.txt \
	  && echo "renamed pin and turned pin: found"
	@! $(call views_case,reserved,reserved.lef)
	@grep -q "^FAIL obstruction M7 (0.256 0.500) (0.400 4.500) comes within 0.048 um of the reserved track at x = 0.400 um" \
	  $(VIEWS_CASES_OUT)/reserved.txt && echo "obstruction on a reserved track: found"
	@! $(call views_case,supply,supply.lef)
	@grep -q "^FAIL an obstruction (0.000 0.000) (10.000 5.000) covers supply pin VDD" $(VIEWS_CASES_OUT)/supply.txt \
	  && grep -q "^FAIL supply pin VSS has shapes on M5" $(VIEWS_CASES_OUT)/supply.txt && echo "covered and misplaced supply pins: found"
	@! $(call views_case,missing,missing.lef)
	@grep -q "^FAIL cannot read .*missing.lef" $(VIEWS_CASES_OUT)/missing.txt && echo "missing abstract: stopped"
	@! $(CHECK_VIEWS) pins $(VIEWS_CASES)/good.lef $(VIEWS_CASES)/order_swapped.txt > $(VIEWS_CASES_OUT)/order_swapped.txt
	@grep -q "^FAIL north edge, index 0: the abstract has h2d_req_addr\[0\]" $(VIEWS_CASES_OUT)/order_swapped.txt \
	  && echo "pin order with two pins swapped: found"
	@! $(CHECK_VIEWS) timing $(VIEWS_CASES)/flat.txt $(VIEWS_CASES)/model_off.txt --corner slow --tolerance $(VIEWS_TOLERANCE) \
	  > $(VIEWS_CASES_OUT)/model_off.txt
	@grep -q "^FAIL h2d_req_addr\[0\] setup slack 128.00 ps in the model and 120.00 ps in the flat block differ by +8.00 ps" \
	  $(VIEWS_CASES_OUT)/model_off.txt && grep -q "^FAIL h2d_req_addr\[1\] hold: the flat block has no timed path, the model 14.00 ps" \
	  $(VIEWS_CASES_OUT)/model_off.txt && echo "model slack off by 8 ps, and a path timed on one side only: found"
