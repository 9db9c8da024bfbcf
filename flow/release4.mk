# Release 4.0: release 3.0's function, power levers, outline, pin plan, macro placement, power grid and slice
# placement at core_clk 130 MHz, on release 4.0's synthesis
# Every stage runs release 3.0's script (flow/*_v3.tcl where release 3.0 has its own) with the 130 MHz constraints and
# the settings of flow/settings_v4.mk. V4_DIR and V4_NETLIST (or V4_SRC) may be given on the command line to lay out
# another netlist in another folder.

include flow/settings_v4.mk

$(V4_DIR):
	mkdir -p $@

# A stage of release 4.0: name, script, upstream stage, extra inputs, settings
v4_stage = $(call stage_in,$(1),$(2),$(3),$(4),$(5) V4_ENV,$(V4_DIR),$(V4_NETLIST),$(V4_ENV))

V4_SDC_INPUTS = $(V4_FLOW_SDC) $(filter-out $(V4_FLOW_SDC),$(wildcard $(V4_SDC_DIR)/*.sdc)) constraints/common.sdc \
  constraints/shift.sdc
V4_CORNER_INPUTS = flow/open_corners.tcl $(V4_SDC_INPUTS) $(V3_EXTRA_SDC)

$(eval $(call v4_stage,floorplan,floorplan.tcl,,$(OUTLINE_FILE),$(FLOORPLAN_SETTINGS)))
$(eval $(call v4_stage,blockages,blockages_v3.tcl,floorplan,,BLOCKED_ROWS_BELOW_COLUMN))
$(eval $(call v4_stage,scan_swap,scan_swap.tcl,blockages,,SCAN_SWAP))
$(eval $(call v4_stage,grid,grid.tcl,scan_swap,,$(GRID_SETTINGS)))
$(eval $(call v4_stage,pins,pins_v2.tcl,grid,$(V2_PIN_PLAN),V2_PIN_PLAN MACRO_HALO))
$(eval $(call v4_stage,slices,slices_v3.tcl,pins,flow/slice_slots.tcl,$(SLICES_SETTINGS)))
$(eval $(call v4_stage,place_initial,place_initial.tcl,slices,,PLACE_DENSITY))
$(eval $(call v4_stage,scan_stitch,scan_stitch.tcl,place_initial,,$(SCAN_STITCH_SETTINGS)))
$(eval $(call v4_stage,global_place,global_place.tcl,scan_stitch,$(V4_SDC_INPUTS),$(GLOBAL_PLACE_SETTINGS)))
$(eval $(call v4_stage,spares,spares_v3.tcl,global_place,flow/slice_slots.tcl,$(SPARES_V3_SETTINGS)))
$(eval $(call v4_stage,detail_place,detail_place.tcl,spares,$(V4_SDC_INPUTS) flow/slice_slots.tcl,$(DETAIL_PLACE_SETTINGS)))
$(eval $(call v4_stage,cts,cts_v3.tcl,detail_place,$(V4_CORNER_INPUTS) flow/slice_slots.tcl,$(CTS_V3_SETTINGS)))
$(eval $(call v4_stage,clock_root,clock_root.tcl,cts,$(V4_CORNER_INPUTS),$(TIMING_SETTINGS) CLOCK_PORTS CLOCK_ROOT_CELL))
$(eval $(call v4_stage,global_route,global_route_v3.tcl,clock_root,$(V4_CORNER_INPUTS),$(GLOBAL_ROUTE_V3_SETTINGS)))
$(eval $(call v4_stage,detail_route,detail_route_v3.tcl,global_route,$(V4_CORNER_INPUTS) $(V4_DIR)/global_route.guide,$(TIMING_SETTINGS) $(ROUTE_SETTINGS) VIA_RESISTANCE V3_EXTRA_SDC $(KEEPOUT_SETTINGS)))
$(eval $(call v4_stage,eco,eco_v3.tcl,detail_route,$(V4_CORNER_INPUTS),$(TIMING_SETTINGS) $(ROUTE_SETTINGS) VIA_RESISTANCE V3_EXTRA_SDC))
$(eval $(call v4_stage,final,finish_v3.tcl,eco,$(V4_CORNER_INPUTS),$(FINAL_SETTINGS) VIA_RESISTANCE SPARE_PREFIX V3_EXTRA_SDC))

# Stream the final layout with the kit's cell and macro layouts
$(V4_DIR)/gds.stamp: $(V4_DIR)/final.stamp FORCE
	@$(PYTHON) flow/stamp.py $@ --inputs flow/gds.py $(V4_DIR)/final.def $(GDS_FILES) \
	  --outputs $(V4_DIR)/final.gds \
	  -- $(PYTHON_EXE) flow/gds.py --def $(V4_DIR)/final.def --tech $(KLAYOUT_TECH) --map $(KLAYOUT_MAP) \
	  --lef $(TECH_LEF) $(LEF_FILES) --gds $(GDS_FILES) --top $(DESIGN) --output $(V4_DIR)/final.gds

# Time the final layout on the open extractor's parasitics, each mode and corner in a session of its own
$(V4_DIR)/final_timing.stamp: $(V4_DIR)/final.stamp FORCE
	@$(PYTHON) flow/stamp.py $@ --inputs flow/final_timing_v3.tcl $(V4_DIR)/final.def $(V4_CORNER_INPUTS) \
	  --values $(foreach v,TIMING_MODES RCX_RULES SPEF_SCALE_SLOW SPEF_SCALE_FAST V3_EXTRA_SDC V4_ENV,'$(v)=$($(v))') \
	  --outputs $(V4_DIR)/final.open.timing.txt $(V4_DIR)/final.open.slow.spef $(V4_DIR)/final.open.fast.spef \
	  -- bash -c 'set -e; rm -f $(V4_DIR)/final.open.*; for mode in $(TIMING_MODES); do for corner in slow fast; do \
	    $(V4_ENV) STAGE_DIR=$(V4_DIR) STAGE_INPUT_DEF=$(V4_DIR)/final.def FINAL_MODE=$$mode FINAL_CORNER=$$corner \
	    openroad -threads $(NUM_CORES) -no_splash -exit -log $(V4_DIR)/final_timing_$${mode}_$$corner.log \
	      flow/final_timing_v3.tcl > /dev/null; tail -1 $(V4_DIR)/final.open.timing.txt; done; done'

# Draw the placed and the routed design
$(V4_DIR)/picture.stamp: $(V4_DIR)/detail_place.stamp FORCE
	@$(PYTHON) flow/stamp.py $@ --inputs flow/picture.tcl $(V4_DIR)/detail_place.def \
	  --outputs $(V4_DIR)/placed.png \
	  -- env QT_QPA_PLATFORM=offscreen STAGE_DIR=$(V4_DIR) STAGE_INPUT_DEF=$(V4_DIR)/detail_place.def \
	  openroad -threads $(NUM_CORES) -no_splash -exit -log $(V4_DIR)/picture.log flow/picture.tcl

$(V4_DIR)/route_picture.stamp: $(V4_DIR)/final.stamp FORCE
	@$(PYTHON) flow/stamp.py $@ --inputs flow/route_picture.tcl $(V4_DIR)/final.def \
	  --outputs $(V4_DIR)/routed.png \
	  -- env QT_QPA_PLATFORM=offscreen STAGE_DIR=$(V4_DIR) STAGE_INPUT_DEF=$(V4_DIR)/final.def \
	  openroad -threads $(NUM_CORES) -no_splash -exit -log $(V4_DIR)/route_picture.log flow/route_picture.tcl

.PHONY: v4-place v4-cts v4-global-route v4-route
v4-place: $(V4_DIR)/detail_place.stamp $(V4_DIR)/picture.stamp
v4-cts: $(V4_DIR)/clock_root.stamp
v4-global-route: $(V4_DIR)/global_route.stamp
v4-route: $(V4_DIR)/gds.stamp $(V4_DIR)/route_picture.stamp $(V4_DIR)/final_timing.stamp

# Failing endpoints of a stage at the slow corner in func, one row each, grouped by unit and path class
# (record of the 130 MHz measurement). CLASS_PARASITICS is placement before global routing, global_route after it.
V4_CLASS_STAGE ?= cts
V4_CLASS_DIR = $(V4_DIR)/classes
V4_CLASS_PARASITICS ?= placement
V4_CLASS_SLACK_MAX ?= 0
.PHONY: v4-path-classes
v4-path-classes:
	mkdir -p $(V4_CLASS_DIR)
	$(V4_ENV) STAGE_DIR=$(V4_DIR) STAGE_INPUT_ODB=$(V4_DIR)/$(V4_CLASS_STAGE).odb LIB_CORNERS=slow \
	  CLASS_PARASITICS=$(V4_CLASS_PARASITICS) CLASS_SLACK_MAX=$(V4_CLASS_SLACK_MAX) CLASS_TABLE=$(V4_CLASS_DIR)/$(V4_CLASS_STAGE).tsv \
	  $(call pnr_stage,scripts/path_classes.tcl,$(V4_CLASS_DIR)/$(V4_CLASS_STAGE).log) > /dev/null
	$(PYTHON) scripts/path_classes.py $(V4_CLASS_DIR)/$(V4_CLASS_STAGE).tsv --output $(V4_CLASS_DIR)/$(V4_CLASS_STAGE).txt
