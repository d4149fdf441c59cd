include $(ROOT)/flow/config.mk
include $(ROOT)/flow/config_route.mk

export BUILD_DIR := $(ROOT)/$(BUILD)/flow
export NETLIST   ?= $(BUILD_DIR)/synth/sector_agent.v
export SDC_FILE  ?= $(ROOT)/flow/sdc/func.sdc

FLOW_COMMON := $(ROOT)/flow/config.mk $(ROOT)/flow/load.tcl $(ROOT)/flow/scan.tcl $(SDC_FILE)

# STAGES
# Each stage reruns only when the content of its inputs changes: its key is a hash of the scripts, the settings, the
# constraints and the key of the stage before it, so touching a file or checking it out again reruns nothing. The
# settings of the clock tree and routing, and the router's hooks, key only the stages from the tree on.
define flow_stage
$(BUILD_DIR)/$(1)/stage.key: $(2) FORCE
	@test -n "$(PNR)" || { echo "$(1): no layout tool, PNR is unset"; exit 1; }
	@mkdir -p $$(@D)
	@cat $$(filter-out FORCE,$$^) $(FLOW_COMMON) $(ROOT)/flow/$(1).tcl | sha1sum > $$@.new
	@if cmp -s $$@.new $$@ && [ -f $$(@D)/sector_agent.odb ]; then \
	  echo "$(1): inputs unchanged"; rm $$@.new; \
	else \
	  rm -f $$@; echo "$(1): running"; start=$$$$(date +%s); \
	  RESULTS_DIR=$$(@D) $(3) $(PNR) -exit $(ROOT)/flow/$(1).tcl > $$(@D)/$(1).log 2>&1 \
	    || { grep -E 'ERROR|Error' $$(@D)/$(1).log | tail -20; echo "$(1): failed, see $$(@D)/$(1).log"; exit 1; }; \
	  echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee $$(@D)/runtime.txt; \
	  mv $$@.new $$@; \
	fi

.PHONY: $(1)
$(1): $(BUILD_DIR)/$(1)/stage.key
endef

$(eval $(call flow_stage,floorplan,$(NETLIST)))
$(eval $(call flow_stage,macros,$(BUILD_DIR)/floorplan/stage.key))
$(eval $(call flow_stage,pins,$(BUILD_DIR)/macros/stage.key))
$(eval $(call flow_stage,grid,$(BUILD_DIR)/pins/stage.key))
$(eval $(call flow_stage,place,$(BUILD_DIR)/grid/stage.key))
$(eval $(call flow_stage,cts,$(BUILD_DIR)/place/stage.key $(ROOT)/flow/config_route.mk $(PNR_HOOKS),STAGE_CORNERS="$(CTS_CORNERS)"))
$(eval $(call flow_stage,grt,$(BUILD_DIR)/cts/stage.key $(ROOT)/flow/config_route.mk $(PNR_HOOKS),STAGE_CORNERS="$(CTS_CORNERS)"))
$(eval $(call flow_stage,route,$(BUILD_DIR)/grt/stage.key $(ROOT)/flow/config_route.mk $(PNR_HOOKS),STAGE_CORNERS="$(CTS_CORNERS)"))
$(eval $(call flow_stage,final,$(BUILD_DIR)/route/stage.key $(ROOT)/flow/config_route.mk $(PNR_HOOKS),STAGE_CORNERS="$(CTS_CORNERS)"))

# PATH REPORT
# The worst paths of the placed design, and the worst path into each group of endpoints.
.PHONY: place-paths
place-paths: place
	@RESULTS_DIR=$(BUILD_DIR)/place $(PNR) -exit $(ROOT)/flow/paths.tcl > $(BUILD_DIR)/place/paths.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/place/paths.log; exit 1; }
	@sort -n $(BUILD_DIR)/place/endpoint_groups.txt | head -40

# LAYOUT CHECK
.PHONY: layout-check layout-check-bad
LAYOUT_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

layout-check: place
	python3 $(ROOT)/scripts/check_layout.py $(BUILD_DIR)/place/sector_agent.def $(ROOT)/flow/config.mk $(LAYOUT_LEFS)

# The bad cases must be rejected, so this target succeeds only when the check fails on both. The scan case must also
# fail on each of its faults and keep its chain through a clock inverter, which is a link like any buffer. Its enable
# fanout is within the usual limit, so that rule is tried with the limit lowered to 3.
LAYOUT_BAD := $(ROOT)/tests/cases/layout_bad
layout-check-bad:
	! python3 $(ROOT)/scripts/check_layout.py $(LAYOUT_BAD)/sector_agent.def $(ROOT)/flow/config.mk $(LAYOUT_LEFS)
	@mkdir -p $(BUILD_DIR)/bad
	! python3 $(ROOT)/scripts/check_layout.py $(LAYOUT_BAD)/scan_chains.def $(ROOT)/flow/config.mk $(LAYOUT_LEFS) \
	  > $(BUILD_DIR)/bad/scan_chains.txt
	@grep -q "^FAIL scan chain 0 is clocked from apb_clk, clk" $(BUILD_DIR)/bad/scan_chains.txt && echo "chain across domains: found"
	@grep -q "^FAIL scan chain 1 ends on the synchronizer stage" $(BUILD_DIR)/bad/scan_chains.txt && echo "chain ending on a synchronizer: found"
	@grep -q "^FAIL scan_en reaches 4 of 5 SE pins" $(BUILD_DIR)/bad/scan_chains.txt && echo "enable pin off the tree: found"
	@! grep -q "^FAIL scan chain 1 breaks" $(BUILD_DIR)/bad/scan_chains.txt && echo "chain through a clock inverter: kept"
	! python3 $(ROOT)/scripts/check_layout.py $(LAYOUT_BAD)/scan_chains.def $(ROOT)/flow/config.mk $(LAYOUT_LEFS) \
	  --set SCAN_ENABLE_FANOUT_MAX=3 > $(BUILD_DIR)/bad/scan_enable_fanout.txt
	@grep -q "^FAIL a net of the scan_en tree drives 4 pins, over the limit of 3" $(BUILD_DIR)/bad/scan_enable_fanout.txt \
	  && echo "enable net over the fanout limit: found"

# Each stage check must stop on its bad case: a constraint that matches nothing, overlapping macros and an open
# supply pin. The target succeeds only when all three fail with their own message.
FLOW_BAD := $(ROOT)/tests/cases/flow_bad
BAD_DIR  := $(BUILD_DIR)/bad

.PHONY: flow-checks-bad
flow-checks-bad: grid
	@mkdir -p $(BAD_DIR)
	@! RESULTS_DIR=$(BAD_DIR) SDC_FILE=$(FLOW_BAD)/unmatched.sdc $(PNR) -exit $(ROOT)/flow/floorplan.tcl > $(BAD_DIR)/unmatched.log 2>&1
	@grep -q "^ERROR: constraints that match nothing" $(BAD_DIR)/unmatched.log && echo "unmatched constraint: stopped"
	@! RESULTS_DIR=$(BAD_DIR) ROOT=$(ROOT) $(PNR) -exit $(FLOW_BAD)/overlapping_macros.tcl > $(BAD_DIR)/overlap.log 2>&1
	@grep -q "^ERROR: macros .* overlap" $(BAD_DIR)/overlap.log && echo "overlapping macros: stopped"
	@! RESULTS_DIR=$(BAD_DIR) ROOT=$(ROOT) $(PNR) -exit $(FLOW_BAD)/open_supply.tcl > $(BAD_DIR)/open_supply.log 2>&1
	@grep -q "^ERROR: .* supply pins are unconnected" $(BAD_DIR)/open_supply.log && echo "open supply pin: stopped"

# PICTURE
# The open OpenROAD build draws the placed DEF without a display. Cells are drawn only at a large size, so the picture
# is drawn at 1600 pixels and then reduced to a small one of 32 colours.
PICTURE_TOOL ?= openroad
IMAGE_TOOL   ?= magick

.PHONY: layout-picture
PICTURE_STAGE ?= final
layout-picture: $(PICTURE_STAGE)
	PICTURE_DEF=$(BUILD_DIR)/$(PICTURE_STAGE)/sector_agent.def PICTURE_FILE=$(BUILD_DIR)/$(PICTURE_STAGE)/layout_full.png \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit $(ROOT)/flow/picture.tcl > $(BUILD_DIR)/$(PICTURE_STAGE)/picture.log 2>&1
	$(IMAGE_TOOL) $(BUILD_DIR)/$(PICTURE_STAGE)/layout_full.png -resize 800x -colors 32 PNG8:$(BUILD_DIR)/$(PICTURE_STAGE)/sector_agent.png
	@echo "picture: $(BUILD_DIR)/$(PICTURE_STAGE)/sector_agent.png"

.PHONY: FORCE
FORCE:

# GDS
# The routed DEF is streamed with the kit's cell layouts. The macros have no layout in the kit and stay empty.
PYTHON_EXE ?= python3
FINAL_DIR  := $(BUILD_DIR)/final
FINAL_GDS  := $(FINAL_DIR)/sector_agent.gds
CELL_GDS   := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FINAL_GDS): $(FINAL_DIR)/stage.key $(ROOT)/scripts/def2gds.py
	$(PYTHON_EXE) $(ROOT)/scripts/def2gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(FINAL_DIR)/sector_agent.def \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(CELL_GDS) --allow-empty 'fake.*' --top sector_agent --out $@ \
	  > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	@tail -1 $(FINAL_DIR)/gds.log

.PHONY: gds
gds: $(FINAL_GDS)

# HAND-OFF VIEWS
# A timing model for each corner, each in a session of its own, and the abstract. The models are written from the
# constraints without the driving cells, which would otherwise be counted into every arc.
VIEWS_DIR := $(BUILD_DIR)/views

$(VIEWS_DIR)/views.sdc: $(SDC_FILE)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(SDC_FILE) > $@

$(VIEWS_DIR)/sector_agent_%.lib: $(FINAL_DIR)/stage.key $(VIEWS_DIR)/views.sdc $(ROOT)/flow/views.tcl
	RESULTS_DIR=$(VIEWS_DIR) VIEW_CORNER=$* VIEW_SDC=$(VIEWS_DIR)/views.sdc STAGE_CORNERS=$* \
	  $(PNR) -exit $(ROOT)/flow/views.tcl > $(VIEWS_DIR)/views_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/views_$*.log; exit 1; }

.PHONY: views
views: $(FINAL_GDS) $(VIEWS_DIR)/sector_agent_slow.lib $(VIEWS_DIR)/sector_agent_fast.lib
	@ls $(VIEWS_DIR)/*.lib $(VIEWS_DIR)/*.lef $(FINAL_DIR)/sector_agent.v $(FINAL_DIR)/sector_agent.sdc $(FINAL_DIR)/sector_agent.spef $(FINAL_GDS)

# A script of one's own on a saved stage, with the flow's settings: make flow-script SCRIPT=report.tcl
.PHONY: flow-script
flow-script:
	@mkdir -p $(BUILD_DIR)/scratch
	RESULTS_DIR=$(BUILD_DIR)/scratch STAGE_CORNERS="$(CTS_CORNERS)" $(PNR) -exit $(SCRIPT)
