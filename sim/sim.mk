# SCAN SHIFT AND RESET SIMULATION
# Both checks run on a gate netlist, the final one unless GATE_NETLIST names another, and the reset check runs on the
# RTL too. A run passes only on exit 0 with its own PASS line and no FAIL line, so a missing netlist, a compile error
# or a time-out fails.

# The simulator bindings include this file. It is read once, even where a make call names it again.
ifndef SIM_CHECKS_INCLUDED
SIM_CHECKS_INCLUDED := yes
SIM_SUBMAKE = $(MAKE) --no-print-directory

SIM_DIR      := $(ROOT)/$(BUILD)/simchk
GATE_NETLIST ?= $(ROOT)/$(BUILD)/flow/final/sector_agent.v
SIM_TIMEOUT  ?= 900
FLOW_HOME    ?= /opt/orfs/flow
KIT_MODELS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS := $(ROOT)/macros/fakeram7_256x34.sv $(ROOT)/macros/fakeregfile_64x64.sv
DESIGN_RTL   := $(addprefix $(ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/design.json"))["files"]))'))

# CELL MODELS
# The kit ships models of its RVT cells only. The LVT and SLVT cells have the same functions, so their models are
# copies with the names changed, kept under the build folder.
KIT_CELL_MODELS := $(sort $(wildcard $(KIT_MODELS)/asap7sc7p5t_*.v)) $(KIT_MODELS)/empty.v
SIM_CELLS       := $(SIM_DIR)/cells
GATE_LIBRARIES  := $(KIT_CELL_MODELS) $(foreach vt,L SL,$(addprefix $(SIM_CELLS)/$(vt)_,$(notdir $(KIT_CELL_MODELS))))

$(SIM_CELLS)/stamp: $(KIT_CELL_MODELS)
	@test -n "$(KIT_CELL_MODELS)" || { echo "cell models: none in $(KIT_MODELS)"; exit 1; }
	@rm -rf $(SIM_CELLS) && mkdir -p $(SIM_CELLS)
	@for model in $(KIT_CELL_MODELS); do \
	  for vt in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(SIM_CELLS)/$${vt}_$$(basename $$model); done; \
	done
	@touch $@

# RUN AND JUDGE
# sim_run(folder, top, arguments, name): run the file list of folder and judge the log
define sim_run
	@test -n "$(SIM)" -a -n "$(SIM_GATE_ARGS)" || { echo "$(4): the simulator bindings are not defined"; exit 1; }
	@cd $(1) && timeout $(SIM_TIMEOUT) $(SIM) $(call $(3),files.f,$(2)) > sim.log 2>&1; code=$$?; \
	grep -E 'FAIL' sim.log | grep -v '^ *Time:' | head -20; \
	last=$$(grep -E '^(SCAN SHIFT|FOUR STATE) (PASS|FAIL)' sim.log | tail -1); \
	if [ $$code -eq 0 ] && [ "$$last" = "$(4) PASS" ] && ! grep -q 'FAIL' sim.log; then \
	  echo "$(4): pass ($(notdir $(1)))"; \
	else \
	  [ $$code -eq 124 ] && echo "$(4): timed out after $(SIM_TIMEOUT) s"; \
	  grep -m5 -i 'error' sim.log | grep -v 'FAIL'; \
	  echo "$(4): FAIL ($(notdir $(1)), exit $$code), see $(1)/sim.log"; exit 1; \
	fi
endef

# SCAN SHIFT
# Chain lengths and polarities are traced from the netlist and written into an include for the testbench.
SCAN_DIR ?= $(SIM_DIR)/scan

.PHONY: scan-shift scan-shift-bad
scan-shift: $(SIM_CELLS)/stamp
	@test -f $(GATE_NETLIST) || { echo "scan-shift: no netlist $(GATE_NETLIST)"; exit 1; }
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@echo "scan-shift: $(GATE_NETLIST)"
	@python3 $(ROOT)/sim/trace_chains.py $(GATE_NETLIST) --include $(SCAN_DIR)/chains.svh --summary $(SCAN_DIR)/chains.txt \
	  > $(SCAN_DIR)/trace.txt || { cat $(SCAN_DIR)/trace.txt; exit 1; }
	@$(call SIM_FILES,$(GATE_LIBRARIES),$(MACRO_MODELS) $(GATE_NETLIST) $(ROOT)/sim/scan_shift_tb.sv,$(SCAN_DIR),$(SCAN_DIR)/files.f)
	$(call sim_run,$(SCAN_DIR),scan_shift_tb,SIM_GATE_ARGS,SCAN SHIFT)
	@grep -E '^(chain|[0-9]+ edges)' $(SCAN_DIR)/sim.log

# Two faults on one flop of the netlist: a scan input cut from its chain, which the trace must find, and a scan enable
# tied low, which the trace passes and the shift must find.
SCAN_BAD_DIR := $(SIM_DIR)/scan_bad

scan-shift-bad:
	@rm -rf $(SCAN_BAD_DIR) && mkdir -p $(SCAN_BAD_DIR)
	python3 $(ROOT)/tests/cases/scan/break_chain.py cut $(GATE_NETLIST) $(SCAN_BAD_DIR)/cut.v
	@! $(SIM_SUBMAKE) scan-shift GATE_NETLIST=$(SCAN_BAD_DIR)/cut.v SCAN_DIR=$(SCAN_BAD_DIR)/cut \
	  > $(SCAN_BAD_DIR)/cut.txt 2>&1
	@grep -E '^FAIL scan chains: chain [0-9]+ breaks' $(SCAN_BAD_DIR)/cut.txt && echo "cut chain: found"
	python3 $(ROOT)/tests/cases/scan/break_chain.py enable $(GATE_NETLIST) $(SCAN_BAD_DIR)/enable.v
	@! $(SIM_SUBMAKE) scan-shift GATE_NETLIST=$(SCAN_BAD_DIR)/enable.v SCAN_DIR=$(SCAN_BAD_DIR)/enable \
	  > $(SCAN_BAD_DIR)/enable.txt 2>&1
	@grep -q '^17 chains' $(SCAN_BAD_DIR)/enable/chains.txt && echo "enable tied low: trace passes"
	@grep -m1 -E 'SCAN SHIFT FAIL: chain [0-9]+ bit' $(SCAN_BAD_DIR)/enable.txt && echo "enable tied low: found"

# FOUR-STATE RESET
# Both resets are held for their minimum length from an unknown start with idle inputs, on the RTL and the netlist.
FOUR_STATE_DIR ?= $(SIM_DIR)/four_state
FOUR_STATE_RTL ?= $(DESIGN_RTL)

.PHONY: four-state four-state-rtl four-state-gate four-state-bad
four-state:
	@status=0; \
	$(SIM_SUBMAKE) four-state-rtl || status=1; \
	$(SIM_SUBMAKE) four-state-gate || status=1; \
	exit $$status

# The RTL takes the clock gate's kit cell from the kit's own model.
four-state-rtl:
	@rm -rf $(FOUR_STATE_DIR)/rtl && mkdir -p $(FOUR_STATE_DIR)/rtl
	@$(call SIM_FILES,$(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v,$(FOUR_STATE_RTL) $(MACRO_MODELS) $(ROOT)/sim/four_state_tb.sv,,$(FOUR_STATE_DIR)/rtl/files.f)
	$(call sim_run,$(FOUR_STATE_DIR)/rtl,four_state_tb,SIM_RTL_ARGS,FOUR STATE)
	@grep -E 'unknown at|rst_n rises' $(FOUR_STATE_DIR)/rtl/sim.log

four-state-gate: $(SIM_CELLS)/stamp
	@test -f $(GATE_NETLIST) || { echo "four-state: no netlist $(GATE_NETLIST)"; exit 1; }
	@rm -rf $(FOUR_STATE_DIR)/gate && mkdir -p $(FOUR_STATE_DIR)/gate
	@echo "four-state: $(GATE_NETLIST)"
	@$(call SIM_FILES,$(GATE_LIBRARIES),$(MACRO_MODELS) $(GATE_NETLIST) $(ROOT)/sim/four_state_tb.sv,,$(FOUR_STATE_DIR)/gate/files.f)
	$(call sim_run,$(FOUR_STATE_DIR)/gate,four_state_tb,SIM_GATE_ARGS,FOUR STATE)
	@grep -E 'unknown at|rst_n rises' $(FOUR_STATE_DIR)/gate/sim.log

# Two copies must fail on the output they break: the RTL with no reset value for the ownership response valid, and the
# netlist with the H2D request credit flop fed from its own output. The RTL copy loses its reset on a register that
# is unknown at the first edge, because the RTL takes the else branch of a reset test while the reset is unknown.
FOUR_STATE_BAD_DIR := $(SIM_DIR)/four_state_bad
FOUR_STATE_BAD_LINE := own_rsp_valid <= 1'b0;

four-state-bad:
	@rm -rf $(FOUR_STATE_BAD_DIR) && mkdir -p $(FOUR_STATE_BAD_DIR)
	python3 $(ROOT)/tests/cases/four_state/drop_reset.py $(ROOT)/rtl/own_tracker.sv $(FOUR_STATE_BAD_DIR)/own_tracker.sv \
	  "$(FOUR_STATE_BAD_LINE)"
	@! $(SIM_SUBMAKE) four-state-rtl FOUR_STATE_DIR=$(FOUR_STATE_BAD_DIR) \
	  FOUR_STATE_RTL="$(subst $(ROOT)/rtl/own_tracker.sv,$(FOUR_STATE_BAD_DIR)/own_tracker.sv,$(DESIGN_RTL))" \
	  > $(FOUR_STATE_BAD_DIR)/rtl.txt 2>&1
	@grep -q $(FOUR_STATE_BAD_DIR)/own_tracker.sv $(FOUR_STATE_BAD_DIR)/rtl/files.f && echo "copy without the reset: simulated"
	@grep -m1 'FOUR STATE FAIL: own_rsp_valid is unknown' $(FOUR_STATE_BAD_DIR)/rtl.txt && echo "register without reset: found"
	python3 $(ROOT)/tests/cases/four_state/free_output.py $(GATE_NETLIST) $(FOUR_STATE_BAD_DIR)/free_output.v h2d_req_credit
	@! $(SIM_SUBMAKE) four-state-gate FOUR_STATE_DIR=$(FOUR_STATE_BAD_DIR) GATE_NETLIST=$(FOUR_STATE_BAD_DIR)/free_output.v \
	  > $(FOUR_STATE_BAD_DIR)/gate.txt 2>&1
	@grep -m1 'FOUR STATE FAIL: h2d_req_credit is unknown' $(FOUR_STATE_BAD_DIR)/gate.txt && echo "flop without reset: found"

endif
