# baltrum_acq build

SHELL = /bin/bash
PYTHON ?= python3

include flow/settings.mk
include tools/tools.mk
include tools/pnr.mk

STAGE_DIR = build/pnr
export STAGE_DIR
PNR_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC_FILES = $(FLOW_SDC) $(filter-out $(FLOW_SDC),$(wildcard constraints/*.sdc))

.PHONY: synth outline floorplan place ci-flow constraint-check eqcheck-placed check-floorplan slice-report FORCE
FORCE:

# Freeze the outline from the first synthesis with scan flops
outline: $(PNR_NETLIST)
	$(PYTHON) flow/outline.py $(PNR_NETLIST) --liberty $(firstword $(SLOW_LIB_FILES)) --lef $(LEF_FILES) \
	  --swap $(SCAN_SWAP) --column 1204.3 --output $(OUTLINE_FILE)

$(STAGE_DIR):
	mkdir -p $@

# Stage rule: name, script, upstream stage (none: the netlist), extra inputs, settings
define stage
$(STAGE_DIR)/$(1).stamp: $(if $(3),$(STAGE_DIR)/$(3).stamp,$(PNR_NETLIST)) FORCE | $(STAGE_DIR)
	@$(if $(3),STAGE_INPUT_ODB=$(STAGE_DIR)/$(3).odb,PNR_NETLIST=$(PNR_NETLIST)) $(PYTHON) flow/stamp.py $$@ \
	  --inputs flow/$(2) flow/open.tcl $(4) $(if $(3),$(STAGE_DIR)/$(3).odb,$(PNR_NETLIST)) \
	  --values $(foreach v,$(5),'$(v)=$($(v))') \
	  --outputs $(STAGE_DIR)/$(1).odb $(STAGE_DIR)/$(1).def \
	  -- $(call pnr_stage,flow/$(2),$(STAGE_DIR)/$(1).log)
endef

$(eval $(call stage,floorplan,floorplan.tcl,,$(OUTLINE_FILE),DIE_AREA CORE_AREA SITE MACRO_CHANNEL MACRO_PAIR_GAP MACRO_HALO DLINE_GAP RE_GAP TRACKS_X_PITCH TRACKS_Y_PITCH LEF_FILES))
$(eval $(call stage,scan_swap,scan_swap.tcl,floorplan,,SCAN_SWAP))
$(eval $(call stage,grid,grid.tcl,scan_swap,,GRID_RING_WIDTH GRID_RING_SPACING GRID_TM1_WIDTH GRID_TM1_PITCH GRID_MACRO_M5_WIDTH GRID_MACRO_M5_PITCH))
$(eval $(call stage,pins,pins.tcl,grid,,PIN_SPACING_FE MIN_ROUTING_LAYER MAX_ROUTING_LAYER))
$(eval $(call stage,slices,slices.tcl,pins,flow/slice_slots.tcl,SLICE_TOLERANCE))
$(eval $(call stage,place_initial,place_initial.tcl,slices,,PLACE_DENSITY))
$(eval $(call stage,scan_stitch,scan_stitch.tcl,place_initial,,SCAN_CORE_CHAINS SCAN_CORE_CLOCK SCAN_BUS_CLOCK SCAN_FIRST_STAGE_PATTERN))
$(eval $(call stage,global_place,global_place.tcl,scan_stitch,$(FLOW_SDC_FILES),PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN FLOW_SDC))
$(eval $(call stage,detail_place,detail_place.tcl,global_place,$(FLOW_SDC_FILES) flow/slice_slots.tcl,FLOW_SDC SLICE_TOLERANCE))

$(STAGE_DIR)/timing.stamp: $(STAGE_DIR)/detail_place.stamp FORCE
	@STAGE_INPUT_ODB=$(STAGE_DIR)/detail_place.odb $(PYTHON) flow/stamp.py $@ \
	  --inputs flow/timing.tcl flow/open.tcl $(FLOW_SDC_FILES) $(STAGE_DIR)/detail_place.odb \
	  --values 'FLOW_SDC=$(FLOW_SDC)' 'OCV_DERATE=$(OCV_DERATE)' --outputs $(STAGE_DIR)/timing.rpt \
	  -- $(call pnr_stage,flow/timing.tcl,$(STAGE_DIR)/timing.log)

# Draw the placed design with the open tools
$(STAGE_DIR)/picture.stamp: $(STAGE_DIR)/detail_place.stamp FORCE
	@$(PYTHON) flow/stamp.py $@ --inputs flow/picture.tcl $(STAGE_DIR)/detail_place.def \
	  --outputs $(STAGE_DIR)/placed.png \
	  -- env QT_QPA_PLATFORM=offscreen STAGE_INPUT_DEF=$(STAGE_DIR)/detail_place.def \
	  openroad -threads $(NUM_CORES) -no_splash -exit -log $(STAGE_DIR)/picture.log flow/picture.tcl

floorplan: $(STAGE_DIR)/pins.stamp

# Hold the placed design to its constraints in every mode
MODES = func shift bist
constraint-check: $(STAGE_DIR)/global_place.stamp
	@for mode in $(MODES); do \
	  echo "constraint check: $$mode"; \
	  STAGE_INPUT_ODB=$(STAGE_DIR)/global_place.odb CHECK_SDC=constraints/$$mode.sdc \
	    $(call pnr_stage,flow/constraint_check.tcl,$(STAGE_DIR)/check_$$mode.log) > /dev/null || exit 1; \
	done
	$(PYTHON) flow/check_log.py $(foreach mode,$(MODES),$(STAGE_DIR)/check_$(mode).log)

ci-flow: $(STAGE_DIR)/global_place.stamp constraint-check
	$(PYTHON) scripts/check_floorplan.py --def $(STAGE_DIR)/global_place.def --chains $(STAGE_DIR)/scan_chains.txt

# Prove the placed netlist, with its scan chains, equal to the RTL
eqcheck-placed: $(STAGE_DIR)/global_place.stamp
	$(MAKE) eqcheck EQUIV_NETLIST=$(STAGE_DIR)/global_place.v EQUIV_SCAN=1 EQUIV_DIR=$(STAGE_DIR)/eqcheck

place: $(STAGE_DIR)/timing.stamp $(STAGE_DIR)/picture.stamp

PLACED_DEF ?= $(lastword $(wildcard $(STAGE_DIR)/global_place.def $(STAGE_DIR)/detail_place.def))
check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --chains $(STAGE_DIR)/scan_chains.txt

# Measure the slices on any saved database
SLICE_ODB ?= $(STAGE_DIR)/detail_place.odb
slice-report:
	STAGE_INPUT_ODB=$(SLICE_ODB) SLICE_REPORT=$(SLICE_ODB:.odb=.slices.txt) $(call pnr_stage,flow/slice_report.tcl,$(STAGE_DIR)/slice_report.log)

# Landing checks: function, flow through global placement, equivalence, scan and floorplan
.PHONY: check
check:
	bash scripts/check.sh
