# Release 5.0: release 3.0's function, clock, power levers and macros in an outline at least 15% smaller
# Every stage runs release 3.0's script (flow/*_v3.tcl where release 3.0 has its own) with release 3.0's constraints
# and the outline and settings of flow/settings_v5.mk. V5_DIR and V5_NETLIST (or V5_SRC) may be given on the command
# line to lay out another netlist in another folder.

include flow/settings_v5.mk

$(V5_DIR):
	mkdir -p $@

# A stage of release 5.0: name, script, upstream stage, extra inputs, settings
v5_stage = $(call stage_in,$(1),$(2),$(3),$(4),$(5) V5_ENV,$(V5_DIR),$(V5_NETLIST),$(V5_ENV))

$(eval $(call v5_stage,floorplan,floorplan.tcl,,,$(FLOORPLAN_SETTINGS)))
$(eval $(call v5_stage,blockages,blockages_v3.tcl,floorplan,,BLOCKED_ROWS_BELOW_COLUMN))
$(eval $(call v5_stage,scan_swap,scan_swap.tcl,blockages,,SCAN_SWAP))
$(eval $(call v5_stage,grid,grid.tcl,scan_swap,,$(GRID_SETTINGS)))
$(eval $(call v5_stage,pins,pins_v2.tcl,grid,$(V2_PIN_PLAN),V2_PIN_PLAN MACRO_HALO))
$(eval $(call v5_stage,slices,slices_v3.tcl,pins,flow/slice_slots.tcl,$(SLICES_SETTINGS)))
$(eval $(call v5_stage,place_initial,place_initial.tcl,slices,,PLACE_DENSITY))
$(eval $(call v5_stage,scan_stitch,scan_stitch.tcl,place_initial,,$(SCAN_STITCH_SETTINGS)))
$(eval $(call v5_stage,global_place,global_place.tcl,scan_stitch,$(FLOW_SDC_FILES),$(GLOBAL_PLACE_SETTINGS)))
$(eval $(call v5_stage,spares,spares_v3.tcl,global_place,flow/slice_slots.tcl,$(SPARES_V3_SETTINGS)))
$(eval $(call v5_stage,detail_place,detail_place.tcl,spares,$(FLOW_SDC_FILES) flow/slice_slots.tcl,$(DETAIL_PLACE_SETTINGS)))
$(eval $(call v5_stage,cts,cts_v3.tcl,detail_place,$(V3_CORNER_INPUTS) flow/slice_slots.tcl,$(CTS_V3_SETTINGS)))
$(eval $(call v5_stage,clock_root,clock_root.tcl,cts,$(CORNER_INPUTS),$(TIMING_SETTINGS) CLOCK_PORTS CLOCK_ROOT_CELL))
$(eval $(call v5_stage,global_route,global_route_v3.tcl,clock_root,$(V3_CORNER_INPUTS),$(GLOBAL_ROUTE_V3_SETTINGS)))

# Draw the placed design
$(V5_DIR)/picture.stamp: $(V5_DIR)/detail_place.stamp FORCE
	@$(PYTHON) flow/stamp.py $@ --inputs flow/picture.tcl $(V5_DIR)/detail_place.def \
	  --outputs $(V5_DIR)/placed.png \
	  -- env QT_QPA_PLATFORM=offscreen STAGE_DIR=$(V5_DIR) STAGE_INPUT_DEF=$(V5_DIR)/detail_place.def \
	  openroad -threads $(NUM_CORES) -no_splash -exit -log $(V5_DIR)/picture.log flow/picture.tcl

.PHONY: v5-place v5-cts v5-global-route
v5-place: $(V5_DIR)/detail_place.stamp $(V5_DIR)/picture.stamp
v5-cts: $(V5_DIR)/clock_root.stamp
v5-global-route: $(V5_DIR)/global_route.stamp

# Endpoints of a stage at the slow corner in func under V5_CLASS_SLACK_MAX of setup slack, one row each, grouped by
# unit and path class (scripts/path_classes.tcl): after the tree with global-route parasitics for the measurement
V5_CLASS_STAGE ?= clock_root
V5_CLASS_DIR = $(V5_DIR)/classes
V5_CLASS_PARASITICS ?= global_route
V5_CLASS_SLACK_MAX ?= 1.0
.PHONY: v5-path-classes
v5-path-classes:
	mkdir -p $(V5_CLASS_DIR)
	$(V5_ENV) STAGE_DIR=$(V5_DIR) STAGE_INPUT_ODB=$(V5_DIR)/$(V5_CLASS_STAGE).odb LIB_CORNERS=slow \
	  CLASS_PARASITICS=$(V5_CLASS_PARASITICS) CLASS_SLACK_MAX=$(V5_CLASS_SLACK_MAX) CLASS_TABLE=$(V5_CLASS_DIR)/$(V5_CLASS_STAGE).tsv \
	  $(call pnr_stage,scripts/path_classes.tcl,$(V5_CLASS_DIR)/$(V5_CLASS_STAGE).log) > /dev/null
	$(PYTHON) scripts/path_classes.py $(V5_CLASS_DIR)/$(V5_CLASS_STAGE).tsv --output $(V5_CLASS_DIR)/$(V5_CLASS_STAGE).txt

# Wire demand by region, channel crossings and the vertical tracks under each TopMetal1 strap, from global routing's
# guides (scripts/region_demand.tcl); V5_REGION_STAGE names a database that holds the guides, such as the one that
# global routing saves when it stops on overflow
V5_REGION_STAGE ?= global_route_congested
.PHONY: v5-region-demand
v5-region-demand:
	$(V5_ENV) REGION_ODB=$(V5_DIR)/$(V5_REGION_STAGE).odb REGION_OUT=$(V5_DIR)/region_demand.txt REGION_PAIR_GAP=10 \
	  $(call pnr_stage,scripts/region_demand.tcl,$(V5_DIR)/region_demand.log) > /dev/null
	tail -1 $(V5_DIR)/region_demand.log
