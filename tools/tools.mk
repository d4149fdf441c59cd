# TOOLS
SYNTH   := gatesyn
PNR     := laypnr
SIM     := poppy
EQCHECK := eqcheck
THREADS ?= 4

# The router's own commands, called at fixed points of the layout stages.
export PNR_HOOKS := $(ROOT)/tools/pnr_hooks.tcl
# The ECO stage's own calls of the router's commands, kept apart so that they key no stage of the frozen layout.
export ECO_HOOKS := $(ROOT)/tools/eco_hooks.tcl
# Seconds the router's detailed route may take before it saves its result with the violations left.
export ROUTE_TIME_LIMIT := 4800

export FLOW_HOME ?= /opt/orfs/flow
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# Slow corner in every flavour with RVT first, since the first file sets the units, and the macros' typical views last.
CELL_GROUPS := INVBUF SIMPLE AO OA
SYNTH_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,$(CELL_GROUPS),$(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) \
                $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
              $(KIT_LIB)/fakeram7_256x34.lib $(KIT_LIB)/fakeregfile_64x64.lib

TOP := sector_agent
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/design.json"))["files"]))')

# SYNTHESIS
SYNTH_DIR     := $(ROOT)/$(BUILD)/flow/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SLVT_MAX_PCT  := 32

$(SYNTH_NETLIST): $(addprefix $(ROOT)/,$(RTL_FILES)) $(ROOT)/tools/synth.tcl $(ROOT)/flow/sdc/func.sdc $(ROOT)/design.json
	@rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	@echo "synthesis: $(TOP) into $(SYNTH_DIR)"
	@SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_THREADS=$(THREADS) \
	  $(SYNTH) --run-record $(SYNTH_DIR)/run_record.txt $(ROOT)/tools/synth.tcl $(SYNTH_DIR) $(TOP) $(ROOT)/flow/sdc/func.sdc \
	  $(addprefix $(ROOT)/,$(RTL_FILES)) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log || true
	@$(MAKE) --no-print-directory synth-check CELL_COUNT=$(SYNTH_DIR)/cell_count.txt

.PHONY: synth synth-check synth-check-bad
synth: $(SYNTH_NETLIST)

# CELLS BY UNIT
# A second synthesis that keeps the modules as groups, only for the count by unit; the flow never reads it.
UNITS_DIR := $(ROOT)/$(BUILD)/flow/units

.PHONY: synth-units
synth-units:
	@rm -rf $(UNITS_DIR) && mkdir -p $(UNITS_DIR)
	@SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_THREADS=$(THREADS) SYNTH_BY_UNIT=1 \
	  $(SYNTH) $(ROOT)/tools/synth.tcl $(UNITS_DIR) $(TOP) $(ROOT)/flow/sdc/func.sdc \
	  $(addprefix $(ROOT)/,$(RTL_FILES)) > $(UNITS_DIR)/synth.log 2>&1 \
	  || { tail -30 $(UNITS_DIR)/synth.log; exit 1; }
	python3 $(ROOT)/scripts/unit_cells.py $(UNITS_DIR)/$(TOP).v $(UNITS_DIR)/cell_count.txt > $(UNITS_DIR)/units.rst

# The share of SLVT cells must stay under the specification's limit, and a count file with a missing line fails.
CELL_COUNT ?= $(SYNTH_DIR)/cell_count.txt
synth-check:
	@cat $(CELL_COUNT)
	@awk -v limit=$(SLVT_MAX_PCT) '$$1 == "slvt_share_pct" { found = 1; share = $$2 } \
	  END { if (!found) { print "synth-check: no SLVT share in the count"; exit 1 } \
	        if (share + 0 >= limit) { print "synth-check: SLVT share " share "% is not under " limit "%"; exit 1 } \
	        print "synth-check: SLVT share " share "% is under " limit "%" }' $(CELL_COUNT)

synth-check-bad:
	! $(MAKE) --no-print-directory synth-check CELL_COUNT=$(ROOT)/tests/cases/synth/slvt_over.txt

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with its
# inputs one level down.
EQ_DIR := $(ROOT)/$(BUILD)/flow/eq
EQ_WALL_S := 1200

# eq_job(folder): the job file for a reference and a netlist under folder/in. The scan enable is held off, as in
# functional operation: left free, it opens every clock gate at random and the search finds no relation between the
# registers of the full design.
define eq_job
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(TOP)'"; \
	   echo "verilog_design2_top: '$(TOP)'"; \
	   echo "liberty_files: [$(shell echo $(SYNTH_LIBS) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk', 'apb_clk']"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: $(EQ_WALL_S)"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eq.log"; } > $(1)/job.yaml
endef

# eq_run(folder, exit): run the job under folder and pass only on this exit; 0 is a proof, 1 a difference found
define eq_run
	( cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > run.txt 2>&1; status=$$?; \
	  grep -E 'Verdict' run.txt | tail -1; \
	  if [ $$status -ne $(2) ]; then echo "equivalence: $(notdir $(1)) netlist ended with exit $$status, not $(2)"; exit 1; fi; \
	  echo "equivalence: $(notdir $(1)) netlist ended with exit $(2) as expected" )
endef

REF_ARGS = --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS))

.PHONY: eq-synth eq-place eq-bad
eq-synth: $(SYNTH_NETLIST)
	@rm -rf $(EQ_DIR)/synth && mkdir -p $(EQ_DIR)/synth/in
	$(SYNTH) ref $(REF_ARGS) -o $(EQ_DIR)/synth/in/ref.v --findings $(EQ_DIR)/synth/in/findings.txt \
	  $(addprefix $(ROOT)/,$(RTL_FILES)) > $(EQ_DIR)/synth/ref.log 2>&1 || { tail -20 $(EQ_DIR)/synth/ref.log; exit 1; }
	cp $(SYNTH_NETLIST) $(EQ_DIR)/synth/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/synth/in/stages
	$(call eq_job,$(EQ_DIR)/synth)
	@$(call eq_run,$(EQ_DIR)/synth,0)

# Turns the scan_out port of a netlist into a wire.
DROP_SCAN_OUT := import re, sys; text = open(sys.argv[1]).read(); \
  text = re.sub(r"\boutput\s+(\[[^]]*\]\s*)?scan_out\s*;", lambda m: "wire " + (m.group(1) or "") + "scan_out;", text, count=1); \
  head, rest = text.split(";", 1); head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1); \
  open(sys.argv[2], "w").write(head + ";" + rest)

# The placed netlist has scan chains, so scan_out leaves both designs.
PLACE_DB := $(ROOT)/$(BUILD)/flow/place/$(TOP).odb
eq-place: $(SYNTH_NETLIST) place
	@rm -rf $(EQ_DIR)/place && mkdir -p $(EQ_DIR)/place/in
	$(SYNTH) ref $(REF_ARGS) --remove-port scan_out -o $(EQ_DIR)/place/in/ref.v --findings $(EQ_DIR)/place/in/findings.txt \
	  $(addprefix $(ROOT)/,$(RTL_FILES)) > $(EQ_DIR)/place/ref.log 2>&1 || { tail -20 $(EQ_DIR)/place/ref.log; exit 1; }
	echo "read_db $(PLACE_DB)" > $(EQ_DIR)/place/write_netlist.tcl
	echo "write_verilog $(EQ_DIR)/place/placed.v" >> $(EQ_DIR)/place/write_netlist.tcl
	$(PNR) -exit -no_splash -threads $(THREADS) $(EQ_DIR)/place/write_netlist.tcl > $(EQ_DIR)/place/write_netlist.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/place/write_netlist.log; exit 1; }
	python3 -c '$(DROP_SCAN_OUT)' $(EQ_DIR)/place/placed.v $(EQ_DIR)/place/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/place/in/stages
	$(call eq_job,$(EQ_DIR)/place)
	@$(call eq_run,$(EQ_DIR)/place,0)

# A netlist with one gate's function changed must be found different, not merely left undecided.
eq-bad: $(SYNTH_NETLIST)
	@rm -rf $(EQ_DIR)/bad && mkdir -p $(EQ_DIR)/bad/in
	$(SYNTH) ref $(REF_ARGS) -o $(EQ_DIR)/bad/in/ref.v $(addprefix $(ROOT)/,$(RTL_FILES)) > $(EQ_DIR)/bad/ref.log 2>&1
	python3 $(ROOT)/tests/cases/eq/swap_gate.py $(SYNTH_NETLIST) $(EQ_DIR)/bad/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/bad/in/stages
	$(call eq_job,$(EQ_DIR)/bad)
	@$(call eq_run,$(EQ_DIR)/bad,1)
