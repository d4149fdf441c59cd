# MERGE-LOGIC ECO
# The frozen RTL, bench and layout scripts stay as they are. The ECO's RTL and bench changes are patches in eco/,
# applied to a copy of the checkout under build/eco/src, where the project's own rules synthesize and simulate them.
# The ECO stage then changes the frozen routed database.
ECO_DIR     := $(ROOT)/$(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_STAGE   := $(ECO_DIR)/stage
ECO_PATCHES := $(ROOT)/eco/rtl.patch $(ROOT)/eco/bench.patch
ECO_THREADS ?= 4
ECO_ROUTE_ROUNDS ?= 6
ECO_RIP_MARGIN ?= 0.25
# Unchanged nets keep their wires in the ECO's route, but for those within this many microns of a cell whose pins are
# on a rerouted net, which the router may move to reach the pins.
ECO_HOLD_MARGIN ?= 1.0
# A new load further than this many microns from the start cell that drives its net is moved behind a tap buffer.
ECO_TAP_DISTANCE ?= 10
# Only a net whose setup slack in the frozen layout is under this many picoseconds gets a tap buffer: elsewhere the
# buffer's own delay would cost the new path more than the frozen one can lose.
ECO_TAP_SLACK ?= 60
# Registers that launch a path under this setup slack in picoseconds take SLVT, keeping this much hold slack.
ECO_LAUNCH_SLACK ?= -15
ECO_LAUNCH_HOLD ?= 5
# Cells of paths still under this setup slack in picoseconds take SLVT, keeping ECO_LAUNCH_HOLD of hold slack.
ECO_PATH_SLACK ?= 0
ECO_TAP_BUFFER ?= BUFx2_ASAP7_75t_SL

# The copy takes the checkout's tracked files as they stand in the work tree.
.PHONY: eco-copy eco-patch
eco-copy:
	$(ROOT)/eco/copy.sh $(ROOT) $(ECO_SRC) $(ECO_PATCHES)

# Writes the patches again from an edited copy: make eco-copy, edit build/eco/src, make eco-patch. The RTL patch
# holds rtl/, the bench patch tb/.
eco-patch:
	@test -d $(ECO_SRC)/rtl || { echo "eco-patch: no copy in $(ECO_SRC)"; exit 1; }
	cd $(ROOT) && for file in $$(git ls-files rtl); do \
	  diff -u --label a/$$file --label b/$$file $$file $(ECO_SRC)/$$file || [ $$? -eq 1 ]; done > eco/rtl.patch
	cd $(ROOT) && for file in $$(git ls-files tb); do \
	  diff -u --label a/$$file --label b/$$file $$file $(ECO_SRC)/$$file || [ $$? -eq 1 ]; done > eco/bench.patch
	@grep -c '^@@' $(ROOT)/eco/rtl.patch $(ROOT)/eco/bench.patch

# SYNTHESIS AND BENCH OF THE PATCHED COPY
# Both run the project's own rules inside the copy, which has its own build folder.
ECO_NETLIST := $(ECO_SRC)/$(BUILD)/flow/synth/$(TOP).v

.PHONY: eco-synth eco-bench
eco-synth: eco-copy
	$(MAKE) -C $(ECO_SRC) --no-print-directory synth THREADS=$(ECO_THREADS)

eco-bench: eco-copy
	$(MAKE) -C $(ECO_SRC) --no-print-directory bench BENCH_THREADS=$(ECO_THREADS)

# ECO STAGE
# The changed cones are found by simulating both netlists, then the stage edits, places and routes the frozen
# database. Its database, DEF, netlist, SPEF, GDS and report of changes go to build/eco/stage.
ECO_EDITS := $(ECO_STAGE)/edits.txt
ECO_DB    := $(ECO_STAGE)/$(TOP).odb
ECO_GDS   := $(ECO_STAGE)/$(TOP).gds

$(ECO_NETLIST):
	@echo "eco: no netlist of the patched RTL, run make eco-synth"; exit 1

$(ECO_EDITS): $(FINAL_DIR)/stage.key $(ECO_NETLIST) $(ROOT)/eco/cones.py $(ROOT)/eco/prove.py
	@mkdir -p $(ECO_STAGE)
	python3 $(ROOT)/eco/cones.py $(FINAL_DIR)/$(TOP).v $(ECO_NETLIST) $(ECO_STAGE) $(SLOW_LIB_FILES) > $(ECO_STAGE)/cones.log 2>&1 \
	  || { tail -5 $(ECO_STAGE)/cones.log; exit 1; }
	@grep '^cones: ' $(ECO_STAGE)/cones.log

# The setup slack of every net of the frozen layout, read on its extracted wires.
ECO_FROZEN_SLACK := $(ECO_STAGE)/frozen_slack.txt

$(ECO_FROZEN_SLACK): $(FINAL_DIR)/stage.key $(ROOT)/flow/eco_slack.tcl $(ROOT)/flow/load.tcl
	@mkdir -p $(ECO_STAGE)
	RESULTS_DIR=$(ECO_STAGE) ECO_FROZEN_SLACK=$@ STAGE_CORNERS="$(CTS_CORNERS)" $(PNR) -exit $(ROOT)/flow/eco_slack.tcl \
	  > $(ECO_STAGE)/frozen_slack.log 2>&1 || { tail -5 $(ECO_STAGE)/frozen_slack.log; exit 1; }
	@grep '^eco slack: ' $(ECO_STAGE)/frozen_slack.log

# The database is written last, so a stage that stops leaves none and runs again in full.
$(ECO_DB): $(ECO_EDITS) $(ECO_FROZEN_SLACK) $(ROOT)/flow/eco.tcl $(ROOT)/flow/load.tcl $(ROOT)/flow/hold.tcl $(ROOT)/flow/markers.tcl $(ECO_HOOKS)
	@rm -f $@ $(ECO_STAGE)/markers_*.rpt $(ECO_STAGE)/route_drc*.rpt
	@start=$$(date +%s); \
	RESULTS_DIR=$(ECO_STAGE) ECO_EDITS=$(ECO_EDITS) ECO_THREADS=$(ECO_THREADS) ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) ECO_RIP_MARGIN=$(ECO_RIP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_TAP_DISTANCE=$(ECO_TAP_DISTANCE) ECO_TAP_BUFFER=$(ECO_TAP_BUFFER) ECO_TAP_SLACK=$(ECO_TAP_SLACK) ECO_LAUNCH_SLACK=$(ECO_LAUNCH_SLACK) ECO_LAUNCH_HOLD=$(ECO_LAUNCH_HOLD) ECO_PATH_SLACK=$(ECO_PATH_SLACK) ECO_FROZEN_SLACK=$(ECO_FROZEN_SLACK) STAGE_CORNERS="$(CTS_CORNERS)" \
	  $(PNR) -exit $(ROOT)/flow/eco.tcl > $(ECO_STAGE)/eco.log 2>&1 \
	  || { grep -E 'ERROR|Error' $(ECO_STAGE)/eco.log | tail -20; echo "eco: failed, see $(ECO_STAGE)/eco.log"; rm -f $@; exit 1; }; \
	echo "eco: $$(( $$(date +%s) - start )) s" | tee $(ECO_STAGE)/runtime.txt
	@grep -E '^eco: ' $(ECO_STAGE)/eco.log
	@cat $(ECO_STAGE)/changes.txt

$(ECO_GDS): $(ECO_DB) $(ROOT)/scripts/def2gds.py
	$(PYTHON_EXE) $(ROOT)/scripts/def2gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(ECO_STAGE)/$(TOP).def \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(CELL_GDS) --allow-empty 'fake.*' --top $(TOP) \
	  --out $@ > $(ECO_STAGE)/gds.log 2>&1 || { tail -20 $(ECO_STAGE)/gds.log; exit 1; }
	@tail -1 $(ECO_STAGE)/gds.log

.PHONY: eco eco-stage eco-gds eco-check eco-check-bad
eco-stage: $(ECO_DB)
eco-gds: $(ECO_GDS)

# The ECO netlist against the patched one, as the cone search compares them: every endpoint must be proved equal, with
# registers paired by name. The check fails on any endpoint that differs or is not proved, or on a log without its count.
ECO_CHECK := $(ECO_DIR)/check
# The whole netlist is proved here, after the stage's timing repair. On the layout of c098b7c one endpoint of the merge
# buffer's waiting count stayed undecided at the cone search's 100,000 conflicts and was proved at 5,000,000 (9 minutes).
# The search keeps 100,000: at 5,000,000 its first sweep ran past its 30-minute time-out on the two counts of 64 bits,
# which it leaves open and copies.
ECO_CHECK_CONFLICTS ?= 5000000

eco-check: $(ECO_DB)
	@mkdir -p $(ECO_CHECK)
	ECO_PROVE_CONFLICTS=$(ECO_CHECK_CONFLICTS) python3 $(ROOT)/eco/cones.py $(ECO_STAGE)/$(TOP).v $(ECO_NETLIST) $(ECO_CHECK) $(SLOW_LIB_FILES) > $(ECO_CHECK)/cones.log 2>&1 \
	  || { tail -5 $(ECO_CHECK)/cones.log; exit 1; }
	@grep '^cones: [0-9]* \(of\|endpoints\)' $(ECO_CHECK)/cones.log
	@grep -q '^cones: 0 of [0-9]* endpoints changed' $(ECO_CHECK)/cones.log || { echo "eco-check: the ECO netlist differs from the patched one"; exit 1; }

# A copy of the ECO netlist with one added gate changed must be found different.
eco-check-bad: $(ECO_DB)
	@rm -rf $(ECO_CHECK)_bad && mkdir -p $(ECO_CHECK)_bad
	python3 $(ROOT)/tests/cases/eco/flip_gate.py $(ECO_STAGE)/$(TOP).v $(ECO_CHECK)_bad/$(TOP).v
	python3 $(ROOT)/eco/cones.py $(ECO_CHECK)_bad/$(TOP).v $(ECO_NETLIST) $(ECO_CHECK)_bad $(SLOW_LIB_FILES) > $(ECO_CHECK)_bad/cones.log 2>&1 \
	  || { tail -5 $(ECO_CHECK)_bad/cones.log; exit 1; }
	@grep '^cones: [0-9]* \(of\|endpoints\)' $(ECO_CHECK)_bad/cones.log
	@! grep -q '^cones: 0 of [0-9]* endpoints changed' $(ECO_CHECK)_bad/cones.log || { echo "eco-check-bad: the changed gate was not found"; exit 1; }

eco: gds eco-synth eco-gds eco-check

# EQUIVALENCE
# The ECO netlist against the patched RTL, by the copy's own equivalence rule for a placed database.
.PHONY: eco-eq
eco-eq:
	$(MAKE) -C $(ECO_SRC) --no-print-directory eq-place -o place PLACE_DB=$(ECO_STAGE)/$(TOP).odb THREADS=$(ECO_THREADS)

# TIMING BY MODE
# Both modes at both corners, on the frozen database and on the ECO's, each in a session of its own. A session that
# ends without both of its slack lines fails.
ECO_TIMING_MODES := func shift
ECO_TIMING_LAYOUTS ?= frozen eco

.PHONY: eco-timing
eco-timing: $(ECO_DB)
	@mkdir -p $(ECO_STAGE); for layout in $(ECO_TIMING_LAYOUTS); do for mode in $(ECO_TIMING_MODES); do \
	  case $$layout in frozen) dir=$(FINAL_DIR);; *) dir=$(ECO_STAGE);; esac; \
	  log=$(ECO_STAGE)/timing_$${layout}_$$mode.log; \
	  RESULTS_DIR=$(ECO_STAGE) TIMING_DB=$$dir/$(TOP).odb TIMING_SPEF=$$dir/$(TOP).spef TIMING_SDC=$(ROOT)/flow/sdc/$$mode.sdc \
	    TIMING_MODE=$$mode TIMING_LABEL=$$layout STAGE_CORNERS="$(CTS_CORNERS)" $(PNR) -exit $(ROOT)/flow/eco_timing.tcl > $$log 2>&1 \
	    || { grep -E 'ERROR|Error' $$log | tail -5; echo "eco-timing: $$layout $$mode failed, see $$log"; exit 1; }; \
	  test $$(grep -c "^timing $$layout $$mode " $$log) -eq 2 || { echo "eco-timing: $$layout $$mode gave no slack, see $$log"; exit 1; }; \
	  grep "^timing " $$log; \
	done; done

# HAND-OFF VIEWS
# The same views and read-back checks as for the frozen design, taken from the ECO stage into a folder of their own.
ECO_VIEWS_DIR := $(ROOT)/$(BUILD)/views_eco

.PHONY: eco-views
eco-views: $(ECO_GDS)
	$(MAKE) --no-print-directory views views-check VIEWS_SOURCE=$(ECO_STAGE) VIEWS_DIR=$(ECO_VIEWS_DIR)

# OWN CHECKS
# The project's checks that make signoff runs on the frozen design, on the ECO. The layout checks and the clock slew
# read the stage's files from the checkout's rules. The scan shift, the four-state runs and the regression run in the
# copy, on the stage's netlist and the patched RTL and bench.
ECO_LAYOUT_CHECKS := $(ECO_DIR)/laychk
ECO_REGRESS_COMMIT = $(shell git -C $(ROOT) rev-parse --short=7 HEAD 2>/dev/null || echo unknown) with the patches of eco/

.PHONY: eco-final-checks eco-clock-slew eco-scan-shift eco-four-state eco-regress
eco-final-checks: $(ECO_DB)
	$(MAKE) --no-print-directory final-checks FINAL_DEF=$(ECO_STAGE)/$(TOP).def FINAL_CHECK_DIR=$(ECO_LAYOUT_CHECKS)

eco-clock-slew: $(ECO_DB)
	$(MAKE) --no-print-directory clock-slew CLOCK_SLEW_DB=$(ECO_DB) CLOCK_SLEW_SPEF=$(ECO_STAGE)/$(TOP).spef \
	  FINAL_CHECK_DIR=$(ECO_LAYOUT_CHECKS)

eco-scan-shift: $(ECO_DB)
	$(MAKE) -C $(ECO_SRC) --no-print-directory scan-shift GATE_NETLIST=$(ECO_STAGE)/$(TOP).v

eco-four-state: $(ECO_DB)
	$(MAKE) -C $(ECO_SRC) --no-print-directory four-state GATE_NETLIST=$(ECO_STAGE)/$(TOP).v

eco-regress:
	$(MAKE) -C $(ECO_SRC) --no-print-directory regress REGRESS_COMMIT="$(ECO_REGRESS_COMMIT)"

# WHOLE ECO RUN
# The patched copy's bench, the frozen build, the copy's synthesis, the stage, its checks and views, then the sign-off command
# on the ECO's configuration. The bench goes first because each copy starts afresh and would remove the netlist that
# the later steps read. Every step runs even when one before it fails, and the target fails if any did.
ECO_SIGNOFF_OUT := $(BUILD)/signoff/sector_agent_eco
ECO_SIGNOFF_THREADS ?= $(SIGNOFF_THREADS)
ECO_SIGNOFF_STEPS := eco-bench eco eco-timing eco-eq eco-views eco-final-checks eco-clock-slew eco-scan-shift eco-four-state \
  eco-regress eco-signoff-run

.PHONY: eco-signoff eco-signoff-run
eco-signoff:
	@failures=""; \
	for step in $(ECO_SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || failures="$$failures $$step"; \
	done; \
	if [ -n "$$failures" ]; then echo "eco-signoff: failed:$$failures"; exit 1; fi; \
	echo "eco-signoff: every step passed"

eco-signoff-run: eco-gds
	flock $(SIGNOFF_LOCK) signoff run signoff/sector_agent_eco.toml -j $(ECO_SIGNOFF_THREADS) $(ECO_SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT) > $(BUILD)/signoff_eco.log 2>&1; status=$$?; \
	  tail -40 $(BUILD)/signoff_eco.log; $(call SIGNOFF_VERDICT,$(BUILD)/signoff_eco.log,sector_agent_eco)
