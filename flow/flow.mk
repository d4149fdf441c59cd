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
	@new=$$$$(mktemp $$@.XXXXXX); \
	cat $$(filter-out FORCE,$$^) $(FLOW_COMMON) $(ROOT)/flow/$(1).tcl | sha1sum > $$$$new; \
	if cmp -s $$$$new $$@ && [ -f $$(@D)/sector_agent.odb ]; then \
	  echo "$(1): inputs unchanged"; rm $$$$new; \
	else \
	  rm -f $$@; echo "$(1): running"; start=$$$$(date +%s); \
	  RESULTS_DIR=$$(@D) $(3) $(PNR) -exit $(ROOT)/flow/$(1).tcl > $$(@D)/$(1).log 2>&1 \
	    || { rm -f $$$$new; grep -E 'ERROR|Error' $$(@D)/$(1).log | tail -20; echo "$(1): failed, see $$(@D)/$(1).log"; exit 1; }; \
	  echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee $$(@D)/runtime.txt; \
	  mv $$$$new $$@; \
	fi

.PHONY: $(1)
$(1): $(BUILD_DIR)/$(1)/stage.key
endef

$(eval $(call flow_stage,floorplan,$(NETLIST)))
$(eval $(call flow_stage,macros,$(BUILD_DIR)/floorplan/stage.key))
$(eval $(call flow_stage,pins,$(BUILD_DIR)/macros/stage.key $(PIN_ORDER_FILE)))
$(eval $(call flow_stage,grid,$(BUILD_DIR)/pins/stage.key))
$(eval $(call flow_stage,place,$(BUILD_DIR)/grid/stage.key))
$(eval $(call flow_stage,cts,$(BUILD_DIR)/place/stage.key $(ROOT)/flow/config_route.mk $(PNR_HOOKS),STAGE_CORNERS="$(CTS_CORNERS)"))
$(eval $(call flow_stage,grt,$(BUILD_DIR)/cts/stage.key $(ROOT)/flow/config_route.mk $(PNR_HOOKS),STAGE_CORNERS="$(CTS_CORNERS)"))
$(eval $(call flow_stage,route,$(BUILD_DIR)/grt/stage.key $(ROOT)/flow/markers.tcl $(ROOT)/flow/config_route.mk $(PNR_HOOKS),STAGE_CORNERS="$(CTS_CORNERS)"))
$(eval $(call flow_stage,close,$(BUILD_DIR)/route/stage.key $(ROOT)/flow/markers.tcl $(ROOT)/flow/config_route.mk $(PNR_HOOKS),STAGE_CORNERS="$(CTS_CORNERS)"))
$(eval $(call flow_stage,final,$(BUILD_DIR)/close/stage.key $(ROOT)/flow/config_route.mk $(PNR_HOOKS),STAGE_CORNERS="$(CTS_CORNERS)"))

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
# Every view of one layout, by default the final stage. Another database with the same files (odb, def, v, spef,
# gds) is taken by VIEWS_SOURCE, such as the ECO stage: make views VIEWS_SOURCE=build/eco/stage VIEWS_DIR=build/views_eco
VIEWS_SOURCE ?= $(FINAL_DIR)
VIEWS_DIR    ?= $(ROOT)/$(BUILD)/views
VIEW_SOURCE  := $(abspath $(VIEWS_SOURCE))
VIEW_CORNERS := slow typical fast
VIEW_MODES   := func shift
VIEW_LIBS_slow    = $(SLOW_LIB_FILES)
VIEW_LIBS_typical = $(subst _SS_,_TT_,$(SLOW_LIB_FILES))
VIEW_LIBS_fast    = $(FAST_LIB_FILES)

# The final stage is rebuilt by its key, any other database is taken as it stands.
VIEW_DATABASE := $(if $(filter $(abspath $(FINAL_DIR)),$(VIEW_SOURCE)),$(FINAL_DIR)/stage.key,$(VIEW_SOURCE)/$(TOP).odb)
VIEW_GDS      := $(if $(filter $(abspath $(FINAL_DIR)),$(VIEW_SOURCE)),$(FINAL_GDS),$(VIEW_SOURCE)/$(TOP).gds)

# view_session(kind, log, variables): one session of flow/views.tcl on the source database
define view_session
@mkdir -p $(VIEWS_DIR)/logs
VIEW=$(1) VIEW_SOURCE=$(VIEW_SOURCE) RESULTS_DIR=$(VIEWS_DIR) $(3) $(PNR) -exit $(ROOT)/flow/views.tcl > $(VIEWS_DIR)/logs/$(2).log 2>&1 \
  || { grep -E '^ERROR|Error' $(VIEWS_DIR)/logs/$(2).log | tail -20; echo "views: $(2) failed, see $(VIEWS_DIR)/logs/$(2).log"; exit 1; }
endef

# The timing models are written from the functional constraints without the driving cells, because the model would
# count the clock port's driver into every arc.
$(VIEWS_DIR)/logs/model.sdc: $(ROOT)/flow/sdc/func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEW_DATABASE) $(VIEWS_DIR)/logs/model.sdc $(ROOT)/flow/views.tcl
	$(call view_session,model,model_$*,VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_SDC=$(VIEWS_DIR)/logs/model.sdc)

$(VIEWS_DIR)/$(TOP)_%.clocks: $(VIEWS_DIR)/$(TOP)_%.lib
	@test -s $@ || { echo "views: $@ was not written with its model"; exit 1; }

$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEW_DATABASE) $(ROOT)/flow/sdc/%.sdc $(ROOT)/flow/views.tcl
	$(call view_session,constraints,constraints_$*,VIEW_MODE=$* VIEW_LIBS="$(SLOW_LIB_FILES)" VIEW_SDC=$(ROOT)/flow/sdc/$*.sdc)

# The abstract's merged obstructions cover the reserved tracks and the supply pins, which are then cut out of them.
$(VIEWS_DIR)/$(TOP).lef: $(VIEW_DATABASE) $(ROOT)/flow/views.tcl $(ROOT)/scripts/abstract_open.py
	$(call view_session,abstract,abstract,VIEW_LIBS="$(SLOW_LIB_FILES)")
	python3 -B $(ROOT)/scripts/abstract_open.py $(VIEWS_DIR)/$(TOP)_merged.lef $@ --def $(VIEW_SOURCE)/$(TOP).def \
	  --config $(ROOT)/flow/config.mk --tech-lef $(TECH_LEF) || { rm -f $@; exit 1; }
	@rm $(VIEWS_DIR)/$(TOP)_merged.lef

# ASAP7 has one set of extraction rules, so the parasitics are the same at every corner. Each corner still has a file
# of its own name, for a top level that reads one a corner.
$(VIEWS_DIR)/$(TOP)_slow.spef: $(VIEW_DATABASE)
	@mkdir -p $(@D)
	cp $(VIEW_SOURCE)/$(TOP).spef $@

$(VIEWS_DIR)/$(TOP)_typical.spef $(VIEWS_DIR)/$(TOP)_fast.spef: $(VIEWS_DIR)/$(TOP)_slow.spef
	ln -f $< $@

$(VIEWS_DIR)/$(TOP).v: $(VIEW_DATABASE)
	@mkdir -p $(@D)
	cp $(VIEW_SOURCE)/$(TOP).v $@

$(VIEWS_DIR)/$(TOP).gds: $(VIEW_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).pins: $(VIEW_DATABASE) $(ROOT)/scripts/pin_order.py
	@mkdir -p $(@D)
	python3 -B $(ROOT)/scripts/pin_order.py $(VIEW_SOURCE)/$(TOP).def $@

VIEW_FILES := $(TOP).gds $(TOP).v $(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).clocks) \
  $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).spef) $(foreach mode,$(VIEW_MODES),$(TOP)_$(mode).sdc) $(TOP).pins

.PHONY: views
views: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))
	@python3 -B $(ROOT)/scripts/check_views.py manifest $(VIEWS_DIR) --source $(VIEW_SOURCE)/$(TOP).odb \
	  --from $(TOP).gds="copy of the source's GDS" --from $(TOP).v="copy of the source's netlist" \
	  $(foreach corner,$(VIEW_CORNERS),--from $(TOP)_$(corner).lib="model session, $(corner) corner" \
	    --from $(TOP)_$(corner).clocks="model session, $(corner) corner" --from $(TOP)_$(corner).spef="copy of the source's extraction") \
	  $(foreach mode,$(VIEW_MODES),--from $(TOP)_$(mode).sdc="written from flow/sdc/$(mode).sdc") \
	  --from $(TOP).lef="abstract, reserved tracks and supply pins opened" --from $(TOP).pins="scripts/pin_order.py" \
	  $(VIEW_FILES)

# A script of one's own on a saved stage, with the flow's settings: make flow-script SCRIPT=report.tcl
.PHONY: flow-script
flow-script:
	@mkdir -p $(BUILD_DIR)/scratch
	RESULTS_DIR=$(BUILD_DIR)/scratch STAGE_CORNERS="$(CTS_CORNERS)" $(PNR) -exit $(SCRIPT)
