# SIMULATOR BINDINGS FOR THE SCAN AND RESET RUNS
SIM ?= poppy
SIM_THREADS ?= 4

# sim_files(libraries, sources, include folder, list): a file list in which the libraries never give a top
SIM_FILES = printf '%s\n' $(addprefix -v ,$(1)) $(if $(3),+incdir+$(3)) $(2) > $(4)

# Four-state runs from an unknown start. The kit's cell models run with their specify blocks off, which leaves every
# delay at zero and no timing check.
SIM_RTL_ARGS  = sim -f $(1) --top $(2) --timescale 1ns/1ps --threads $(SIM_THREADS) --seed 1
SIM_GATE_ARGS = sim -f $(1) --top $(2) --timescale 1ns/1ps -nospecify --threads $(SIM_THREADS) --seed 1

# PLACED NETLIST
# The router writes the placed database as a netlist, to work on before the final netlist exists.
SIM_PLACED_DB      ?= $(ROOT)/$(BUILD)/flow/place/sector_agent.odb
SIM_PLACED_NETLIST := $(ROOT)/$(BUILD)/simchk/placed/sector_agent.v

.PHONY: sim-placed-netlist
sim-placed-netlist:
	@test -f $(SIM_PLACED_DB) || { echo "sim-placed-netlist: no placed database $(SIM_PLACED_DB)"; exit 1; }
	@mkdir -p $(dir $(SIM_PLACED_NETLIST))
	@printf 'read_db %s\nwrite_verilog %s\n' $(SIM_PLACED_DB) $(SIM_PLACED_NETLIST) > $(dir $(SIM_PLACED_NETLIST))write.tcl
	@$(PNR) -exit -no_splash -threads $(SIM_THREADS) $(dir $(SIM_PLACED_NETLIST))write.tcl \
	  > $(dir $(SIM_PLACED_NETLIST))write.log 2>&1 || { tail -20 $(dir $(SIM_PLACED_NETLIST))write.log; exit 1; }
	@echo "sim-placed-netlist: $(SIM_PLACED_NETLIST)"

# CHECKS
# The scan shift and reset runs that use these bindings.
-include $(ROOT)/sim/sim.mk
