# baltrum_acq build

SHELL = /bin/bash
PYTHON ?= python3

include flow/settings.mk
include tools/tools.mk
include tools/pnr.mk

STAGE_DIR = build/pnr
export STAGE_DIR
# The layout that the reports and views read: the release's, or an ECO's folder
LAYOUT_DIR ?= $(STAGE_DIR)
PNR_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC_FILES = $(FLOW_SDC) $(filter-out $(FLOW_SDC),$(wildcard constraints/*.sdc))

.PHONY: synth outline floorplan place route views check-views check-view-sdc signoff clock-report check-tm2 ci-flow constraint-check equivalence-placed check-floorplan slice-report FORCE
FORCE:

# Freeze the outline from the first synthesis with scan flops
outline: $(PNR_NETLIST)
	$(PYTHON) flow/outline.py $(PNR_NETLIST) --liberty $(firstword $(SLOW_LIB_FILES)) --lef $(LEF_FILES) \
	  --swap $(SCAN_SWAP) --output $(OUTLINE_FILE) \
	  --column $(shell $(PYTHON) -c "print(5 * 191.34 + $(MACRO_CHANNEL_A) + $(MACRO_CHANNEL_B) + $(MACRO_CHANNEL_C) + 2 * $(MACRO_PAIR_GAP))")

$(STAGE_DIR):
	mkdir -p $@

# Stage rule: name, script, upstream stage (none: the netlist), extra inputs, settings, folder, netlist, and the
# settings that the stage takes in place of the common ones (NAME=VALUE words, release 4.0)
define stage_in
$(6)/$(1).stamp: $(if $(3),$(6)/$(3).stamp,$(7)) FORCE | $(6)
	@$(8) STAGE_DIR=$(6) $(if $(3),STAGE_INPUT_ODB=$(6)/$(3).odb,PNR_NETLIST=$(7)) $(PYTHON) flow/stamp.py $$@ \
	  --inputs flow/$(2) flow/open.tcl $(4) $(if $(3),$(6)/$(3).odb,$(7)) \
	  --values $(foreach v,$(5),'$(v)=$($(v))') \
	  --outputs $(6)/$(1).odb $(6)/$(1).def \
	  -- $(call pnr_stage,flow/$(2),$(6)/$(1).log)
endef
# A stage of release 1.0, in its folder
stage = $(call stage_in,$(1),$(2),$(3),$(4),$(5),$(STAGE_DIR),$(PNR_NETLIST))

FLOORPLAN_SETTINGS = DIE_AREA CORE_AREA SITE MACRO_CHANNEL_A MACRO_CHANNEL_B MACRO_CHANNEL_C CHANNEL_MOUTH COLUMN_BAND_WIDTH MACRO_PAIR_GAP MACRO_HALO DLINE_GAP RE_GAP TRACKS_X_PITCH TRACKS_Y_PITCH LEF_FILES
GRID_SETTINGS = GRID_RING_WIDTH GRID_RING_SPACING GRID_TM1_WIDTH GRID_TM1_PITCH GRID_MACRO_M5_WIDTH GRID_MACRO_M5_PITCH COLUMN_BAND_WIDTH
SLICES_SETTINGS = SLICE_TOLERANCE SLICE_SUM_OFFSET
SCAN_STITCH_SETTINGS = SCAN_CORE_CHAINS SCAN_CORE_CLOCK SCAN_BUS_CLOCK SCAN_FIRST_STAGE_PATTERN
GLOBAL_PLACE_SETTINGS = PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN FLOW_SDC
DETAIL_PLACE_SETTINGS = FLOW_SDC SLICE_TOLERANCE COLUMN_BAND_WIDTH

$(eval $(call stage,floorplan,floorplan.tcl,,$(OUTLINE_FILE),$(FLOORPLAN_SETTINGS)))
$(eval $(call stage,scan_swap,scan_swap.tcl,floorplan,,SCAN_SWAP))
$(eval $(call stage,grid,grid.tcl,scan_swap,,$(GRID_SETTINGS)))
$(eval $(call stage,pins,pins.tcl,grid,,PIN_SPACING_FE MIN_ROUTING_LAYER MAX_ROUTING_LAYER))
$(eval $(call stage,slices,slices.tcl,pins,flow/slice_slots.tcl,$(SLICES_SETTINGS)))
$(eval $(call stage,place_initial,place_initial.tcl,slices,,PLACE_DENSITY))
$(eval $(call stage,scan_stitch,scan_stitch.tcl,place_initial,,$(SCAN_STITCH_SETTINGS)))
$(eval $(call stage,global_place,global_place.tcl,scan_stitch,$(FLOW_SDC_FILES),$(GLOBAL_PLACE_SETTINGS)))
$(eval $(call stage,detail_place,detail_place.tcl,global_place,$(FLOW_SDC_FILES) flow/slice_slots.tcl,$(DETAIL_PLACE_SETTINGS)))

CORNER_INPUTS = flow/open_corners.tcl $(FLOW_SDC_FILES)
TIMING_SETTINGS = TIMING_MODES RCX_RULES DONT_USE_CELLS HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN FAST_LIB_FILES
CTS_SETTINGS = $(TIMING_SETTINGS) CTS_BUF_LIST CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_SLEW CTS_MAX_SKEW MACRO_CLOCK_MARGIN SLICE_TOLERANCE
GLOBAL_ROUTE_SETTINGS = $(TIMING_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_ADJUST_METAL2 GRT_ADJUST_METAL3 GRT_ADJUST_UPPER DIODE_CELL ANTENNA_RATIO_MARGIN
ROUTE_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER DETAIL_ROUTE_THREADS DETAIL_ROUTE_SEED
FINAL_SETTINGS = $(TIMING_SETTINGS) FILL_CELLS SPEF_SCALE_SLOW SPEF_SCALE_FAST

$(eval $(call stage,cts,cts.tcl,detail_place,$(CORNER_INPUTS) flow/slice_slots.tcl,$(CTS_SETTINGS)))
$(eval $(call stage,global_route,global_route.tcl,cts,$(CORNER_INPUTS),$(GLOBAL_ROUTE_SETTINGS)))
$(eval $(call stage,detail_route,detail_route.tcl,global_route,$(CORNER_INPUTS) $(STAGE_DIR)/global_route.guide,$(TIMING_SETTINGS) $(ROUTE_SETTINGS)))
$(eval $(call stage,eco,eco.tcl,detail_route,$(CORNER_INPUTS),$(TIMING_SETTINGS) $(ROUTE_SETTINGS) ECO_SETUP_MARGIN))
$(eval $(call stage,final,finish.tcl,eco,$(CORNER_INPUTS),$(FINAL_SETTINGS)))

include flow/release2.mk
include flow/eco2.mk
include flow/eco2_bench.mk
include power/power.mk
include flow/v3_sources.mk
include tools/v3.mk
include flow/release3.mk
include flow/v4_sources.mk
include tools/v4.mk
include flow/release4.mk
include flow/release41.mk
include flow/mend_bench.mk
include power/energy_v4.mk
include flow/v5_sources.mk
include tools/v5.mk
include flow/release5.mk

# Stream the final layout with the kit's cell and macro layouts
$(STAGE_DIR)/gds.stamp: $(STAGE_DIR)/final.stamp FORCE
	@$(PYTHON) flow/stamp.py $@ --inputs flow/gds.py $(STAGE_DIR)/final.def $(GDS_FILES) \
	  --outputs $(STAGE_DIR)/final.gds \
	  -- $(PYTHON_EXE) flow/gds.py --def $(STAGE_DIR)/final.def --tech $(KLAYOUT_TECH) --map $(KLAYOUT_MAP) \
	  --lef $(TECH_LEF) $(LEF_FILES) --gds $(GDS_FILES) --top $(DESIGN) --output $(STAGE_DIR)/final.gds

# Draw the routed design
$(STAGE_DIR)/route_picture.stamp: $(STAGE_DIR)/final.stamp FORCE
	@$(PYTHON) flow/stamp.py $@ --inputs flow/route_picture.tcl $(STAGE_DIR)/final.def \
	  --outputs $(STAGE_DIR)/routed.png \
	  -- env QT_QPA_PLATFORM=offscreen STAGE_INPUT_DEF=$(STAGE_DIR)/final.def \
	  openroad -threads $(NUM_CORES) -no_splash -exit -log $(STAGE_DIR)/route_picture.log flow/route_picture.tcl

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
	  STAGE_INPUT_ODB=$(STAGE_DIR)/global_place.odb CHECK_SDC=$(SDC_DIR)/$$mode.sdc \
	    $(call pnr_stage,flow/constraint_check.tcl,$(STAGE_DIR)/check_$$mode.log) > /dev/null || exit 1; \
	done
	$(PYTHON) flow/check_log.py $(foreach mode,$(MODES),$(STAGE_DIR)/check_$(mode).log)

ci-flow: $(STAGE_DIR)/detail_place.stamp constraint-check
	$(PYTHON) scripts/check_floorplan.py --def $(STAGE_DIR)/detail_place.def --chains $(STAGE_DIR)/scan_chains.txt

# Prove the placed netlist, with its scan chains, equal to the RTL
equivalence-placed: $(STAGE_DIR)/detail_place.stamp
	$(MAKE) equivalence EQUIV_NETLIST=$(STAGE_DIR)/detail_place.v EQUIV_SCAN=1 EQUIV_DIR=$(STAGE_DIR)/equivalence

place: $(STAGE_DIR)/timing.stamp $(STAGE_DIR)/picture.stamp

PLACED_DEF ?= $(STAGE_DIR)/detail_place.def
check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --chains $(STAGE_DIR)/scan_chains.txt

# Measure the slices on any saved database
SLICE_ODB ?= $(STAGE_DIR)/detail_place.odb
SLICE_LOG_DIR ?= $(STAGE_DIR)
slice-report:
	STAGE_INPUT_ODB=$(SLICE_ODB) SLICE_REPORT=$(SLICE_ODB:.odb=.slices.txt) $(call pnr_stage,flow/slice_report.tcl,$(SLICE_LOG_DIR)/slice_report.log)

# Landing checks: function, flow through global placement, equivalence, scan and floorplan
.PHONY: check
check:
	bash scripts/check.sh

route: $(STAGE_DIR)/gds.stamp $(STAGE_DIR)/route_picture.stamp

# Measure the clock trees of the final layout in every mode and corner
clock-report: $(LAYOUT_DIR)/final.stamp
	rm -f $(LAYOUT_DIR)/clock_report.txt*
	set -o pipefail; for mode in $(TIMING_MODES); do \
	  for corner in slow fast; do \
	    STAGE_INPUT_ODB=$(LAYOUT_DIR)/final.odb SPEF_DIR=$(LAYOUT_DIR) CLOCK_REPORT=$(LAYOUT_DIR)/clock_report.txt \
	      CLOCK_MODE=$$mode LIB_CORNERS=$$corner \
	      $(call pnr_stage,scripts/clock_report.tcl,$(LAYOUT_DIR)/clock_report_$${mode}_$$corner.log) > /dev/null || exit 1; \
	    cat $(LAYOUT_DIR)/clock_report.txt.$${mode}_$$corner; \
	  done; \
	done | tee $(LAYOUT_DIR)/clock_report.txt

# Count the endpoints under each timing exception in every mode, and fail on any outside its class
EXCEPTION_ODB ?= $(STAGE_DIR)/final.odb
EXCEPTION_DIR ?= build/exceptions
.PHONY: exception-report
exception-report:
	mkdir -p $(EXCEPTION_DIR)
	@failed=0; for mode in $(TIMING_MODES); do \
	  STAGE_INPUT_ODB=$(EXCEPTION_ODB) LIB_CORNERS=slow EXCEPTION_MODE=$$mode \
	    EXCEPTION_REPORT=$(EXCEPTION_DIR)/exceptions_$$mode.tsv \
	    $(call pnr_stage,scripts/exception_report.tcl,$(EXCEPTION_DIR)/exceptions_$$mode.log) > /dev/null || failed=1; \
	  grep '^exception report' $(EXCEPTION_DIR)/exceptions_$$mode.log; \
	  grep -q ' 0 outside their class$$' $(EXCEPTION_DIR)/exceptions_$$mode.log || failed=1; \
	done; \
	head -1 $(EXCEPTION_DIR)/exceptions_$(firstword $(TIMING_MODES)).tsv > $(EXCEPTION_DIR)/exceptions.tsv; \
	for mode in $(TIMING_MODES); do tail -n +2 $(EXCEPTION_DIR)/exceptions_$$mode.tsv >> $(EXCEPTION_DIR)/exceptions.tsv; done; \
	echo "exception report: table in $(EXCEPTION_DIR)/exceptions.tsv"; \
	if [ $$failed = 1 ]; then echo "exception report: FAIL"; exit 1; fi

# Check that TopMetal2 is left to the modem top
check-tm2: $(LAYOUT_DIR)/gds.stamp
	$(PYTHON_EXE) scripts/check_tm2.py $(LAYOUT_DIR)/final.gds --top $(DESIGN)

# Hand-off views for the modem top, in one folder
# Each Liberty view is written in a session of its own, since a session with both corners gives the fast view the
# slow corner's least clock period.
VIEW_DIR = build/views
export VIEW_DIR
VIEW_SDC = constraints/func.sdc
export VIEW_SDC
VIEW_LOGS = $(VIEW_DIR)/logs
# The folder of the chain report that the traced chains must match: the ECO keeps the release's chains
VIEW_CHAIN_DIR ?= $(STAGE_DIR)
SLICE_SETTINGS = MACRO_HALO SLICE_TOLERANCE SLICE_SUM_OFFSET SLICE_SUM_PATTERN SLICE_LANE_PATTERN SLICE_LANE_ROWS
views: $(LAYOUT_DIR)/gds.stamp
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_LOGS) $(VIEW_DIR)/slices
	for corner in slow fast; do \
	  start=$$SECONDS; \
	  STAGE_DIR=$(LAYOUT_DIR) STAGE_INPUT_ODB=$(LAYOUT_DIR)/final.odb LIB_CORNERS=$$corner \
	    $(call pnr_stage,flow/views.tcl,$(VIEW_LOGS)/views_$$corner.log) > /dev/null || exit 1; \
	  echo "views: $$corner Liberty in $$((SECONDS - start)) s"; \
	done
	for mode in $(MODES); do \
	  STAGE_DIR=$(LAYOUT_DIR) STAGE_INPUT_ODB=$(LAYOUT_DIR)/final.odb VIEW_MODE=$$mode VIEW_LOGS=$(VIEW_LOGS) \
	    $(call pnr_stage,flow/view_sdc.tcl,$(VIEW_LOGS)/sdc_$$mode.log) > /dev/null || exit 1; \
	  tail -1 $(VIEW_LOGS)/sdc_$$mode.log; \
	done
	STAGE_DIR=$(VIEW_CHAIN_DIR) STAGE_INPUT_ODB=$(LAYOUT_DIR)/final.odb SCAN_CHAIN_LIST=$(VIEW_DIR)/$(DESIGN)_scan_chains.txt \
	  $(call pnr_stage,scripts/scan_chains.tcl,$(VIEW_LOGS)/scan_chains.log) > /dev/null
	tail -1 $(VIEW_LOGS)/scan_chains.log
	STAGE_INPUT_ODB=$(LAYOUT_DIR)/final.odb SLICE_REPORT=$(VIEW_DIR)/slices/$(DESIGN)_slices.txt \
	  $(call pnr_stage,flow/slice_report.tcl,$(VIEW_LOGS)/slice_report.log) > /dev/null
	tail -1 $(VIEW_DIR)/slices/$(DESIGN)_slices.txt
	cp flow/slice_report.tcl flow/slice_slots.tcl flow/open.tcl $(VIEW_DIR)/slices/
	printf "export %s='%s'\n" $(foreach v,$(SLICE_SETTINGS),'$(v)' '$($(v))') > $(VIEW_DIR)/slices/settings.sh
	$(PYTHON) scripts/register_map.py doc/interface.rst --parameters $(SYNTH_DIR)/parameters.txt \
	  --output $(VIEW_DIR)/$(DESIGN)_registers.csv
	cp $(LAYOUT_DIR)/final.gds $(VIEW_DIR)/$(DESIGN).gds
	cp $(LAYOUT_DIR)/final.v $(VIEW_DIR)/$(DESIGN).v
	cp $(LAYOUT_DIR)/final_pg.v $(VIEW_DIR)/$(DESIGN)_pg.v
	cp $(LAYOUT_DIR)/final.slow.spef $(VIEW_DIR)/$(DESIGN)_slow.spef
	cp $(LAYOUT_DIR)/final.fast.spef $(VIEW_DIR)/$(DESIGN)_fast.spef
	cd $(VIEW_DIR) && find . -type f ! -path './logs/*' ! -name SHA256SUMS -printf '%P\n' | sort | xargs sha256sum > SHA256SUMS
	ls -lR $(VIEW_DIR)

# Hold each Liberty view to the block's own port timing at its corner
# Both sides are timed alike, the block with its parasitics and the view inside a wrapper. The tolerance covers the
# long read-data paths, which come out up to 6.5 ps apart in a good view, and the least period of hclk, which the view
# gives up to 8.5 ps longer than the block's own timer. The block's least periods are read in picoseconds, because
# the timer prints them to 0.01 of its unit.
CHECK_VIEW_DIR ?= $(VIEW_DIR)
VIEW_CHECK_DIR ?= $(VIEW_DIR)/check
VIEW_TOLERANCE_PS = 10
check-views: check-view-sdc
	mkdir -p $(VIEW_CHECK_DIR)
	for corner in slow fast; do \
	  mkdir -p $(VIEW_CHECK_DIR)/$$corner; \
	  rm -f $(VIEW_CHECK_DIR)/$$corner/*.tsv; \
	  echo "check views: $$corner block and $(CHECK_VIEW_DIR)/$(DESIGN)_$$corner.lib"; \
	  STAGE_DIR=$(LAYOUT_DIR) STAGE_INPUT_ODB=$(LAYOUT_DIR)/final.odb LIB_CORNERS=$$corner PORT_TIMING_DIR=$(VIEW_CHECK_DIR)/$$corner \
	    $(call pnr_stage,scripts/port_timing.tcl,$(VIEW_CHECK_DIR)/$$corner/block.log) > /dev/null || exit 1; \
	  STAGE_DIR=$(LAYOUT_DIR) LIB_CORNERS=$$corner PORT_TIMING_DIR=$(VIEW_CHECK_DIR)/$$corner PORT_TIMING_VIEW=$(CHECK_VIEW_DIR)/$(DESIGN)_$$corner.lib \
	    $(call pnr_stage,scripts/port_timing.tcl,$(VIEW_CHECK_DIR)/$$corner/view.log) > /dev/null || exit 1; \
	done
	set -o pipefail; $(PYTHON) scripts/check_liberty.py --tolerance $(VIEW_TOLERANCE_PS) \
	  $(foreach corner,slow fast,$(VIEW_CHECK_DIR)/$(corner)/block.tsv $(VIEW_CHECK_DIR)/$(corner)/view.tsv) \
	  | tee $(VIEW_CHECK_DIR)/check_views.txt

# Read each resolved SDC view in a fresh session, which refuses sourced files, and match its counts to the writing session
check-view-sdc:
	mkdir -p $(VIEW_CHECK_DIR)/sdc
	rm -f $(VIEW_CHECK_DIR)/sdc/*
	set -o pipefail; ( status=0; for mode in $(MODES); do \
	  echo "check views: $(CHECK_VIEW_DIR)/$(DESIGN)_$$mode.sdc in a fresh session"; \
	  VIEW_MODE=$$mode CHECK_VIEW_DIR=$(CHECK_VIEW_DIR) VIEW_CHECK_DIR=$(VIEW_CHECK_DIR) \
	    $(call pnr_stage,scripts/read_view_sdc.tcl,$(VIEW_CHECK_DIR)/sdc/read_$$mode.log) > /dev/null; \
	  $(PYTHON) scripts/check_view_sdc.py --mode $$mode --view $(CHECK_VIEW_DIR)/$(DESIGN)_$$mode.sdc \
	    --session $(VIEW_LOGS)/$(DESIGN)_$$mode.session.sdc --fresh $(VIEW_CHECK_DIR)/sdc/$(DESIGN)_$$mode.sdc \
	    --log $(VIEW_CHECK_DIR)/sdc/read_$$mode.log || status=1; \
	done; exit $$status ) | tee $(VIEW_CHECK_DIR)/check_sdc.txt

# Capture random loads on the final netlist and compare with the response of the placed netlist
.PHONY: scan-capture scan-capture-faults scan-capture-eco
CAPTURE_DIR ?= $(STAGE_DIR)
scan-capture:
	$(if $(filter-out $(STAGE_DIR),$(CAPTURE_DIR)),SCAN_CAPTURE_WORK=$(CAPTURE_DIR)/scan_capture_reference) \
	  scripts/scan_capture.sh --reference $(CAPTURE_DIR)/detail_place.v $(CAPTURE_DIR)/final.v $(CAPTURE_DIR)/scan_chains.txt

# Compare the first ECO's netlist with the placed netlist of release 1.0, where only the flops
# that the gated BIST enable reaches may differ
ECO_NETLIST ?= build/eco/final.v
ECO_CHANGED_NET ?= u_bist.bist_en
RELEASE_PLACED ?= $(STAGE_DIR)/detail_place.v
RELEASE_CHAINS ?= $(STAGE_DIR)/scan_chains.txt
ECO_CAPTURE_DIR = build/scan_capture_eco
scan-capture-eco:
	mkdir -p $(ECO_CAPTURE_DIR)
	rm -f $(ECO_CAPTURE_DIR)/may_differ.txt
	$(PYTHON) scripts/flops_reached.py $(ECO_NETLIST) --net $(ECO_CHANGED_NET) --output $(ECO_CAPTURE_DIR)/may_differ.txt
	SCAN_CAPTURE_WORK=$(ECO_CAPTURE_DIR) scripts/scan_capture.sh --reference $(RELEASE_PLACED) \
	  --may-differ $(ECO_CAPTURE_DIR)/may_differ.txt $(ECO_NETLIST) $(RELEASE_CHAINS)

# Plant stuck-at faults in copies of the final netlist and require a differing response from each
scan-capture-faults:
	scripts/scan_capture_faults.sh $(STAGE_DIR)/final.v $(STAGE_DIR)/scan_chains.txt

# ECO 1 on the routed layout of release 1.0
# The patches in eco/ go onto copies of rtl/ and tb/, the patched RTL is synthesized as the ECO's reference, and its
# difference from the release's synthesis is made on the release's final database.
ECO_DIR = build/eco
ECO_PREFIX = eco1
ECO_ANCHOR = u_bist.u_cg.u_cell
ECO_LIBERTY = $(SLOW_LIB_FILES)
# The new cells read nets that agree with the patched RTL whenever the chains do not shift. A port's own net is taken
# only where no inner net serves, so that the abstract's pin figures stay those of the release.
ECO_HOLD = scan_en=0
.PHONY: eco eco-sources
eco-sources: $(ECO_DIR)/sources.stamp
$(ECO_DIR)/sources.stamp: FORCE
	@mkdir -p $(ECO_DIR)
	@$(PYTHON) flow/stamp.py $@ --inputs eco/eco1_rtl.patch eco/eco1_tb.patch $(RTL_FILES) $(sort $(wildcard tb/*.sv)) \
	  --outputs $(ECO_DIR)/rtl/acq_bist.sv $(ECO_DIR)/tb/baltrum_acq_tb.sv \
	  -- bash -c 'set -e; rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb; cp -r rtl tb $(ECO_DIR)/; \
	    patch -p1 --no-backup-if-mismatch -d $(ECO_DIR) -i $(CURDIR)/eco/eco1_rtl.patch; \
	    patch -p1 --no-backup-if-mismatch -d $(ECO_DIR) -i $(CURDIR)/eco/eco1_tb.patch'

$(ECO_DIR)/eco_diff.stamp: $(ECO_SYNTH_NETLIST) $(STAGE_DIR)/final.stamp FORCE
	@$(PYTHON) flow/stamp.py $@ --inputs scripts/eco_diff.py $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) \
	  $(STAGE_DIR)/final.v $(STAGE_DIR)/final.def $(ECO_LIBERTY) \
	  --values 'ECO_ANCHOR=$(ECO_ANCHOR)' 'ECO_PREFIX=$(ECO_PREFIX)' 'ECO_HOLD=$(ECO_HOLD)' \
	  --outputs $(ECO_DIR)/$(ECO_PREFIX)_commands.tcl $(ECO_DIR)/$(ECO_PREFIX)_diff.txt \
	  -- $(PYTHON) scripts/eco_diff.py --old $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) \
	    --layout $(STAGE_DIR)/final.v --def $(STAGE_DIR)/final.def --liberty $(ECO_LIBERTY) \
	    --hold $(ECO_HOLD) --anchor '$(ECO_ANCHOR)' --prefix $(ECO_PREFIX) \
	    --commands $(ECO_DIR)/$(ECO_PREFIX)_commands.tcl --report $(ECO_DIR)/$(ECO_PREFIX)_diff.txt

$(ECO_DIR)/eco.stamp: $(ECO_DIR)/eco_diff.stamp FORCE
	@STAGE_DIR=$(ECO_DIR) STAGE_INPUT_ODB=$(STAGE_DIR)/final.odb ECO_COMMANDS=$(ECO_DIR)/$(ECO_PREFIX)_commands.tcl \
	  ECO_ANCHOR='$(ECO_ANCHOR)' ECO_PREFIX=$(ECO_PREFIX) $(PYTHON) flow/stamp.py $@ \
	  --inputs flow/eco1.tcl $(CORNER_INPUTS) $(STAGE_DIR)/final.odb $(ECO_DIR)/$(ECO_PREFIX)_commands.tcl \
	  --values $(foreach v,$(TIMING_SETTINGS) $(ROUTE_SETTINGS),'$(v)=$($(v))') \
	  --outputs $(ECO_DIR)/eco.odb $(ECO_DIR)/eco.def \
	  -- $(call pnr_stage,flow/eco1.tcl,$(ECO_DIR)/eco.log)

$(ECO_DIR)/final.stamp: $(ECO_DIR)/eco.stamp FORCE
	@STAGE_DIR=$(ECO_DIR) STAGE_INPUT_ODB=$(ECO_DIR)/eco.odb $(PYTHON) flow/stamp.py $@ \
	  --inputs flow/finish.tcl $(CORNER_INPUTS) $(ECO_DIR)/eco.odb \
	  --values $(foreach v,$(TIMING_SETTINGS) FILL_CELLS SPEF_SCALE_SLOW SPEF_SCALE_FAST,'$(v)=$($(v))') \
	  --outputs $(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v \
	  -- $(call pnr_stage,flow/finish.tcl,$(ECO_DIR)/final.log)

$(ECO_DIR)/gds.stamp: $(ECO_DIR)/final.stamp FORCE
	@$(PYTHON) flow/stamp.py $@ --inputs flow/gds.py $(ECO_DIR)/final.def $(GDS_FILES) \
	  --outputs $(ECO_DIR)/final.gds \
	  -- $(PYTHON_EXE) flow/gds.py --def $(ECO_DIR)/final.def --tech $(KLAYOUT_TECH) --map $(KLAYOUT_MAP) \
	  --lef $(TECH_LEF) $(LEF_FILES) --gds $(GDS_FILES) --top $(DESIGN) --output $(ECO_DIR)/final.gds

# Draw the changed area
$(ECO_DIR)/picture.stamp: $(ECO_DIR)/final.stamp FORCE
	@$(PYTHON) flow/stamp.py $@ --inputs flow/eco_picture.tcl $(ECO_DIR)/final.def \
	  --values 'ECO_PREFIX=$(ECO_PREFIX)' --outputs $(ECO_DIR)/eco_area.png \
	  -- env QT_QPA_PLATFORM=offscreen STAGE_INPUT_DEF=$(ECO_DIR)/final.def ECO_PREFIX=$(ECO_PREFIX) \
	  ECO_PICTURE=$(ECO_DIR)/eco_area.png \
	  openroad -gui -threads $(NUM_CORES) -no_splash -log $(ECO_DIR)/picture.log flow/eco_picture.tcl

eco: $(ECO_DIR)/gds.stamp $(ECO_DIR)/picture.stamp

# Hand-off views of the ECO, whose abstract must equal the release's, since the top does not change
ECO_VIEW_DIR = $(ECO_DIR)/views
.PHONY: eco-views check-eco-views layout-checks
eco-views: $(ECO_DIR)/gds.stamp
	$(MAKE) views LAYOUT_DIR=$(ECO_DIR) VIEW_DIR=$(ECO_VIEW_DIR)
	cmp $(VIEW_DIR)/$(DESIGN).lef $(ECO_VIEW_DIR)/$(DESIGN).lef
	@echo "eco views: $(ECO_VIEW_DIR)/$(DESIGN).lef equals $(VIEW_DIR)/$(DESIGN).lef"

check-eco-views:
	$(MAKE) check-views LAYOUT_DIR=$(ECO_DIR) VIEW_DIR=$(ECO_VIEW_DIR)

# Run the project's own checks on a finished layout
# The ECO keeps the release's scan chains, so both layouts take the release's chain report.
LAYOUT_CHAINS ?= $(STAGE_DIR)/scan_chains.txt
layout-checks: $(LAYOUT_DIR)/gds.stamp
	$(MAKE) slice-report SLICE_ODB=$(LAYOUT_DIR)/final.odb SLICE_LOG_DIR=$(LAYOUT_DIR)
	$(MAKE) clock-report
	$(MAKE) exception-report EXCEPTION_ODB=$(LAYOUT_DIR)/final.odb EXCEPTION_DIR=$(LAYOUT_DIR)/exceptions
	$(MAKE) check-tm2
	SCAN_SHIFT_WORK=$(CURDIR)/$(LAYOUT_DIR)/scan_shift scripts/scan_shift.sh $(LAYOUT_DIR)/final.v $(LAYOUT_CHAINS)
	SCAN_CAPTURE_WORK=$(LAYOUT_DIR)/scan_capture scripts/scan_capture_faults.sh $(LAYOUT_DIR)/final.v $(LAYOUT_CHAINS)

# Rebuild releases 1.0, 1.1, 2.0, 2.1, 3.0, 4.0 and 4.1 from the RTL and sign them off
# SIGNOFF_FLAGS passes --record or --release to the sign-off command. Each configuration's sign-off is queued as soon
# as its final layout exists (scripts/signoff_queue.sh) and runs beside the rest of the build, SIGNOFF_JOBS at a time,
# with its log, times and peak memory in build/signoff_logs. SIGNOFF_JOBS comes from a measured run: release 4.0's
# sign-off peaked at 15.7 GB, so two side by side take 31.4 GB and leave the build and the phase power simulations
# 15 GB of a 47 GB machine, where three would take it all (release 4.0 record). After the checks the phase power simulations of releases 2.0, 3.0 and 4.0 run while
# the queue drains. The energy check of release 3.0, the energy report of release 4.0 and its search and idle table
# then take sign-off's parasitics, and the target fails if any step or any sign-off fails.
SIGNOFF_JOBS ?= 2
export SIGNOFF_JOBS SIGNOFF_FLAGS
SIGNOFF_CONFIGS = $(DESIGN) $(DESIGN)_eco1 $(DESIGN)_v2 $(DESIGN)_eco2 $(DESIGN)_v3 $(DESIGN)_v4 $(DESIGN)_v41
signoff:
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) route
	scripts/signoff_queue.sh start $(DESIGN)
	$(MAKE) eco
	scripts/signoff_queue.sh start $(DESIGN)_eco1
	$(MAKE) v2-place
	$(MAKE) v2-route
	scripts/signoff_queue.sh start $(DESIGN)_v2
	$(MAKE) eco2
	scripts/signoff_queue.sh start $(DESIGN)_eco2
	$(MAKE) views
	$(MAKE) check-views
	$(MAKE) eco-views
	$(MAKE) check-eco-views
	$(MAKE) v2-views
	$(MAKE) check-v2-views
	$(MAKE) eco2-views
	$(MAKE) check-eco2-views
	$(MAKE) eco2-arcs
	$(MAKE) layout-checks
	$(MAKE) scan-capture
	scripts/xcheck.sh
	$(MAKE) layout-checks LAYOUT_DIR=$(ECO_DIR)
	$(MAKE) scan-capture-eco
	XCHECK_RTL=$(CURDIR)/$(ECO_DIR)/rtl XCHECK_WORK=$(CURDIR)/$(ECO_DIR)/xcheck scripts/xcheck.sh
	$(MAKE) v2-layout-checks
	$(MAKE) port-nets
	$(MAKE) eco2-layout-checks
	XCHECK_RTL=$(CURDIR)/$(ECO2_DIR)/rtl XCHECK_WORK=$(CURDIR)/$(ECO2_DIR)/xcheck scripts/xcheck.sh
	$(MAKE) bist-status-demo
	$(MAKE) v3-route
	scripts/signoff_queue.sh start $(DESIGN)_v3
	$(MAKE) v3-views
	$(MAKE) check-v3-views
	$(MAKE) v3-arcs
	$(MAKE) v3-layout-checks
	$(MAKE) v3-xcheck
	$(MAKE) bist-status-v3
	$(MAKE) v3-spare-reach V3_REACH_RELEASES=3.0=$(V3_DIR)
	$(MAKE) v4-route
	scripts/signoff_queue.sh start $(DESIGN)_v4
	$(MAKE) v4-views
	$(MAKE) check-v4-views
	$(MAKE) v4-abstract-report
	$(MAKE) v4-arcs
	$(MAKE) v4-layout-checks
	$(MAKE) check-floorplan-v4-faults
	$(MAKE) v4-xcheck
	$(MAKE) bist-status-v4
	$(MAKE) v4-spare-reach
	$(MAKE) v41-route
	scripts/signoff_queue.sh start $(DESIGN)_v41
	$(MAKE) v41-views
	$(MAKE) check-v41-views
	$(MAKE) v41-abstract-report
	$(MAKE) v41-arcs
	$(MAKE) v41-layout-checks
	$(MAKE) check-floorplan-v41-faults
	$(MAKE) v41-xcheck
	$(MAKE) bist-status-v41
	$(MAKE) mend-random-demo
	$(MAKE) v41-spare-reach
	mkdir -p build/signoff_logs
	status=0; \
	$(MAKE) energy-activity > build/signoff_logs/energy_activity.log 2>&1 & activity=$$!; \
	$(MAKE) energy-activity-v4 > build/signoff_logs/energy_activity_v4.log 2>&1 & activity_v4=$$!; \
	scripts/signoff_queue.sh wait $(SIGNOFF_CONFIGS) || status=1; \
	wait $$activity || { echo "energy activity: FAIL, see build/signoff_logs/energy_activity.log"; status=1; }; \
	wait $$activity_v4 || { echo "energy activity of release 4.0: FAIL, see build/signoff_logs/energy_activity_v4.log"; status=1; }; \
	$(MAKE) spare-power || status=1; \
	$(MAKE) energy || status=1; \
	$(MAKE) energy-v4 || status=1; \
	$(MAKE) power-compare-v4 || status=1; \
	exit $$status
