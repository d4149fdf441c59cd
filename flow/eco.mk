# MERGE-LOGIC ECO
# The frozen RTL, bench and layout scripts stay as they are. The ECO's RTL and bench changes are patches in eco/,
# applied to a copy of the checkout under build/eco/src, where the project's own rules synthesize and simulate them.
# The ECO stage then changes the frozen routed database.
ECO_DIR     := $(ROOT)/$(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_STAGE   := $(ECO_DIR)/stage
ECO_PATCHES := $(ROOT)/eco/rtl.patch $(ROOT)/eco/bench.patch
ECO_THREADS ?= 4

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

$(ECO_EDITS): $(FINAL_DIR)/stage.key $(ROOT)/eco/cones.py
	@test -f $(ECO_NETLIST) || { echo "eco: no netlist of the patched RTL, run make eco-synth"; exit 1; }
	@mkdir -p $(ECO_STAGE)
	python3 $(ROOT)/eco/cones.py $(FINAL_DIR)/$(TOP).v $(ECO_NETLIST) $(ECO_STAGE) $(SLOW_LIB_FILES) > $(ECO_STAGE)/cones.log 2>&1 \
	  || { tail -5 $(ECO_STAGE)/cones.log; exit 1; }
	@head -1 $(ECO_STAGE)/cones.log

.PHONY: eco eco-stage eco-gds
eco-stage: $(ECO_EDITS) $(ROOT)/flow/eco.tcl
	@start=$$(date +%s); \
	RESULTS_DIR=$(ECO_STAGE) ECO_EDITS=$(ECO_EDITS) ECO_THREADS=$(ECO_THREADS) ECO_FILL_ROOM=2.0 STAGE_CORNERS="$(CTS_CORNERS)" \
	  $(PNR) -exit $(ROOT)/flow/eco.tcl > $(ECO_STAGE)/eco.log 2>&1 \
	  || { grep -E 'ERROR|Error' $(ECO_STAGE)/eco.log | tail -20; echo "eco: failed, see $(ECO_STAGE)/eco.log"; exit 1; }; \
	echo "eco: $$(( $$(date +%s) - start )) s" | tee $(ECO_STAGE)/runtime.txt
	@grep -E '^eco: ' $(ECO_STAGE)/eco.log
	@cat $(ECO_STAGE)/changes.txt

eco-gds: eco-stage
	$(PYTHON_EXE) $(ROOT)/scripts/def2gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(ECO_STAGE)/$(TOP).def \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(CELL_GDS) --allow-empty 'fake.*' --top $(TOP) \
	  --out $(ECO_STAGE)/$(TOP).gds > $(ECO_STAGE)/gds.log 2>&1 || { tail -20 $(ECO_STAGE)/gds.log; exit 1; }
	@tail -1 $(ECO_STAGE)/gds.log

eco: gds eco-synth eco-gds

# EQUIVALENCE
# The ECO netlist against the patched RTL, by the copy's own equivalence rule for a placed database.
.PHONY: eco-eq
eco-eq:
	$(MAKE) -C $(ECO_SRC) --no-print-directory eq-place -o place PLACE_DB=$(ECO_STAGE)/$(TOP).odb THREADS=$(ECO_THREADS)
