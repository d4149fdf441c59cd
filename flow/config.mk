# KIT
export PLATFORM      = asap7
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export TECH_LEF      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF        = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export SLOW_LIB_FILES = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_*.lib.gz)) $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export FAST_LIB_FILES = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_FF_nldm_2[12]*.lib.gz)) $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib) \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export RCX_RULES     = $(PLATFORM_DIR)/rcx_patterns.rules
export SITE          = asap7sc7p5t
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R

# FLOORPLAN
export CORE_UTILIZATION = 52
# The outline was fixed at RTL freeze, from the netlist of commit cdb3fba at 52% starting utilization: die 302.94 x
# 151.47 um, core 298.62 x 147.15 um.
export FROZEN_DIE_HEIGHT = 151.47
export CORE_MARGIN   = 2.16
export SCAN_CHAINS_CORE = 16
export SCAN_ENABLE_FANOUT_MAX = 100
export SCAN_SWAP     = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3

# MACROS
export TAG_MACRO     = fakeram7_256x34
export MERGE_MACRO   = fakeregfile_64x64
export TAG_CHANNEL   = 15.0
export MERGE_CHANNEL = 15.0
export MERGE_ROOM    = 12.0
export MERGE_ROOM_DENSITY = 40
export MACRO_HALO    = 0.3 0.54
export CHANNEL_DENSITY = 50

# PINS
export PIN_LAYER_NS  = M5
export PIN_LAYER_WE  = M4
export PIN_ORDER_FILE = $(ROOT)/doc/pin_order.txt
export PIN_WIDTH     = 0.024
export PIN_LENGTH    = 0.084

# GRID
export RESERVED_LAYER = M7
export RESERVED_EVERY = 3
export TAP_DISTANCE  = 25
export GRID_PITCH    = 2.688
export M9_WIDTH      = 0.8
export TAG_MACRO_POWER = 1.5e-3
export MERGE_MACRO_POWER = 2.5e-3

# PLACEMENT
export PLACE_DENSITY = 0.62
export PLACED_UTILIZATION_MAX = 66
export SIGNAL_LAYERS = M2-M7
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export CLOCK_WIRE_LAYER = M5
export ROUTING_ADJUSTMENT = 0.3
