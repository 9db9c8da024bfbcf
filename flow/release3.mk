# Release 3.0: release 2.0's flow with the rows below the column blocked, spares in the bank channels, sign-off's via
# resistance in the extraction and two power levers, on release 3.0's synthesis
# Outline, pin plan, macro placement, power grid and slice placement are release 2.0's. Stages that differ run
# scripts of their own (flow/*_v3.tcl); the others run release 2.0's scripts unchanged. V3_DIR and V3_NETLIST (or
# V3_SRC) may be given on the command line to lay out another netlist in another folder.

include flow/settings_v3.mk

$(V3_DIR):
	mkdir -p $@

# A stage of release 3.0: name, script, upstream stage, extra inputs, settings
v3_stage = $(call stage_in,$(1),$(2),$(3),$(4),$(5),$(V3_DIR),$(V3_NETLIST))

SPARES_V3_SETTINGS = SPARE_PREFIX SPARE_PITCH SPARE_MIX SPARE_TIE_CELL SPARE_TIE_PIN SPARE_TIE_FANOUT SPARE_IN_CHANNELS \
  SPARE_SLICE_CLEARANCE
KEEPOUT_SETTINGS = SPARE_PREFIX SPARE_PIN_KEEPOUT SPARE_KEEPOUT_LAYERS SPARE_KEEPOUT_WIDTH TRACKS_X_PITCH
CTS_V3_SETTINGS = $(CTS_SETTINGS) CLOCK_GATE_TO_SINKS V3_CTS_CLUSTER_DIAMETER V3_EXTRA_SDC
GLOBAL_ROUTE_V3_SETTINGS = $(GLOBAL_ROUTE_SETTINGS) V3_GRT_ADJUST_METAL2 VIA_RESISTANCE POWER_RECOVERY POWER_RECOVERY_MARGIN SETUP_GOAL SPARE_PREFIX V3_EXTRA_SDC
V3_CORNER_INPUTS = $(CORNER_INPUTS) $(V3_EXTRA_SDC)

$(eval $(call v3_stage,floorplan,floorplan.tcl,,$(OUTLINE_FILE),$(FLOORPLAN_SETTINGS)))
$(eval $(call v3_stage,blockages,blockages_v3.tcl,floorplan,,BLOCKED_ROWS_BELOW_COLUMN))
$(eval $(call v3_stage,scan_swap,scan_swap.tcl,blockages,,SCAN_SWAP))
$(eval $(call v3_stage,grid,grid.tcl,scan_swap,,$(GRID_SETTINGS)))
$(eval $(call v3_stage,pins,pins_v2.tcl,grid,$(V2_PIN_PLAN),V2_PIN_PLAN MACRO_HALO))
$(eval $(call v3_stage,slices,slices_v3.tcl,pins,flow/slice_slots.tcl,$(SLICES_SETTINGS)))
$(eval $(call v3_stage,place_initial,place_initial.tcl,slices,,PLACE_DENSITY))
$(eval $(call v3_stage,scan_stitch,scan_stitch.tcl,place_initial,,$(SCAN_STITCH_SETTINGS)))
$(eval $(call v3_stage,global_place,global_place.tcl,scan_stitch,$(FLOW_SDC_FILES),$(GLOBAL_PLACE_SETTINGS)))
$(eval $(call v3_stage,spares,spares_v3.tcl,global_place,flow/slice_slots.tcl,$(SPARES_V3_SETTINGS)))
$(eval $(call v3_stage,detail_place,detail_place.tcl,spares,$(FLOW_SDC_FILES) flow/slice_slots.tcl,$(DETAIL_PLACE_SETTINGS)))
$(eval $(call v3_stage,cts,cts_v3.tcl,detail_place,$(V3_CORNER_INPUTS) flow/slice_slots.tcl,$(CTS_V3_SETTINGS)))
$(eval $(call v3_stage,clock_root,clock_root.tcl,cts,$(CORNER_INPUTS),$(TIMING_SETTINGS) CLOCK_PORTS CLOCK_ROOT_CELL))
$(eval $(call v3_stage,global_route,global_route_v3.tcl,clock_root,$(V3_CORNER_INPUTS),$(GLOBAL_ROUTE_V3_SETTINGS)))
$(eval $(call v3_stage,detail_route,detail_route_v3.tcl,global_route,$(V3_CORNER_INPUTS) $(V3_DIR)/global_route.guide,$(TIMING_SETTINGS) $(ROUTE_SETTINGS) VIA_RESISTANCE V3_EXTRA_SDC $(KEEPOUT_SETTINGS)))
$(eval $(call v3_stage,eco,eco_v3.tcl,detail_route,$(V3_CORNER_INPUTS),$(TIMING_SETTINGS) $(ROUTE_SETTINGS) V3_ECO_SETUP_MARGIN VIA_RESISTANCE V3_EXTRA_SDC))
$(eval $(call v3_stage,final,finish_v3.tcl,eco,$(V3_CORNER_INPUTS),$(FINAL_SETTINGS) VIA_RESISTANCE SPARE_PREFIX V3_EXTRA_SDC))

# Stream the final layout with the kit's cell and macro layouts
$(V3_DIR)/gds.stamp: $(V3_DIR)/final.stamp FORCE
	@$(PYTHON) flow/stamp.py $@ --inputs flow/gds.py $(V3_DIR)/final.def $(GDS_FILES) \
	  --outputs $(V3_DIR)/final.gds \
	  -- $(PYTHON_EXE) flow/gds.py --def $(V3_DIR)/final.def --tech $(KLAYOUT_TECH) --map $(KLAYOUT_MAP) \
	  --lef $(TECH_LEF) $(LEF_FILES) --gds $(GDS_FILES) --top $(DESIGN) --output $(V3_DIR)/final.gds

# Time the final layout on the open extractor's parasitics, each mode and corner in a session of its own
$(V3_DIR)/final_timing.stamp: $(V3_DIR)/final.stamp FORCE
	@$(PYTHON) flow/stamp.py $@ --inputs flow/final_timing_v3.tcl $(V3_DIR)/final.def $(V3_CORNER_INPUTS) \
	  --values $(foreach v,TIMING_MODES RCX_RULES SPEF_SCALE_SLOW SPEF_SCALE_FAST V3_EXTRA_SDC,'$(v)=$($(v))') \
	  --outputs $(V3_DIR)/final.open.timing.txt $(V3_DIR)/final.open.slow.spef $(V3_DIR)/final.open.fast.spef \
	  -- bash -c 'set -e; rm -f $(V3_DIR)/final.open.*; for mode in $(TIMING_MODES); do for corner in slow fast; do \
	    STAGE_DIR=$(V3_DIR) STAGE_INPUT_DEF=$(V3_DIR)/final.def FINAL_MODE=$$mode FINAL_CORNER=$$corner \
	    openroad -threads $(NUM_CORES) -no_splash -exit -log $(V3_DIR)/final_timing_$${mode}_$$corner.log \
	      flow/final_timing_v3.tcl > /dev/null; tail -1 $(V3_DIR)/final.open.timing.txt; done; done'

# Draw the placed and the routed design
$(V3_DIR)/picture.stamp: $(V3_DIR)/detail_place.stamp FORCE
	@$(PYTHON) flow/stamp.py $@ --inputs flow/picture.tcl $(V3_DIR)/detail_place.def \
	  --outputs $(V3_DIR)/placed.png \
	  -- env QT_QPA_PLATFORM=offscreen STAGE_DIR=$(V3_DIR) STAGE_INPUT_DEF=$(V3_DIR)/detail_place.def \
	  openroad -threads $(NUM_CORES) -no_splash -exit -log $(V3_DIR)/picture.log flow/picture.tcl

$(V3_DIR)/route_picture.stamp: $(V3_DIR)/final.stamp FORCE
	@$(PYTHON) flow/stamp.py $@ --inputs flow/route_picture.tcl $(V3_DIR)/final.def \
	  --outputs $(V3_DIR)/routed.png \
	  -- env QT_QPA_PLATFORM=offscreen STAGE_DIR=$(V3_DIR) STAGE_INPUT_DEF=$(V3_DIR)/final.def \
	  openroad -threads $(NUM_CORES) -no_splash -exit -log $(V3_DIR)/route_picture.log flow/route_picture.tcl

.PHONY: v3-place v3-route ci-flow-v3 constraint-check-v3 check-floorplan-v3 check-floorplan-v3-faults \
  equivalence-placed-v3 v3-layout-checks v3-pin-table v3-spare-report v3-spare-reach
v3-place: $(V3_DIR)/detail_place.stamp $(V3_DIR)/picture.stamp
v3-route: $(V3_DIR)/gds.stamp $(V3_DIR)/route_picture.stamp $(V3_DIR)/final_timing.stamp

# CI's flow of release 3.0: through detailed placement, with its constraint and floorplan checks
constraint-check-v3: $(V3_DIR)/global_place.stamp
	$(MAKE) constraint-check STAGE_DIR=$(V3_DIR) PNR_NETLIST=$(V3_NETLIST)

V3_PLACED_DEF ?= $(V3_DIR)/detail_place.def
check-floorplan-v3:
	$(PYTHON) scripts/check_floorplan.py --def $(V3_PLACED_DEF) --chains $(V3_DIR)/scan_chains.txt \
	  --pin-plan $(V2_PIN_PLAN) --spare-prefix $(SPARE_PREFIX) --spare-rules $(V3_SPARE_RULES)

ci-flow-v3: $(V3_DIR)/detail_place.stamp constraint-check-v3 check-floorplan-v3

# The spare rules must fail on copies of the placed DEF with one cluster taken out and with a cell in the blocked rows
check-floorplan-v3-faults: $(V3_DIR)/detail_place.stamp
	SPARE_FAULT_WORK=$(V3_DIR)/spare_faults scripts/check_spare_faults.sh $(V3_DIR)/detail_place.def \
	  $(V3_DIR)/scan_chains.txt $(V2_PIN_PLAN) $(SPARE_PREFIX) $(V3_SPARE_RULES)

# Prove release 3.0's placed netlist, with its chains and spares, equal to its RTL
equivalence-placed-v3: $(V3_DIR)/detail_place.stamp
	$(MAKE) equivalence EQUIV_NETLIST=$(V3_DIR)/detail_place.v EQUIV_SCAN=1 EQUIV_DIR=$(V3_DIR)/equivalence \
	  EQUIV_RTL_DIR=$(V3_SRC)/rtl SYNTH_DIR=$(V3_SYNTH_DIR)

# Pin table and spare report of the final layout
v3-pin-table: $(V3_DIR)/final.stamp
	$(PYTHON) scripts/pin_table.py --def $(V3_DIR)/final.def --plan $(V2_PIN_PLAN) --compare $(V2_DIR)/final.def \
	  --output $(V3_DIR)/pin_table.rst

v3-spare-report: $(V3_DIR)/final.stamp
	$(PYTHON) scripts/spare_report.py --def $(V3_DIR)/final.def --prefix $(SPARE_PREFIX) --access $(TECH_LEF) \
	  --output $(V3_DIR)/spare_report.txt

# Every own check of release 2.0, on release 3.0's layout, with its own chains, placed netlist and spare rules
v3-layout-checks: $(V3_DIR)/gds.stamp
	$(MAKE) slice-report SLICE_ODB=$(V3_DIR)/final.odb SLICE_LOG_DIR=$(V3_DIR)
	$(MAKE) clock-report LAYOUT_DIR=$(V3_DIR)
	$(MAKE) v3-exception-report
	$(MAKE) check-tm2 LAYOUT_DIR=$(V3_DIR)
	SCAN_SHIFT_WORK=$(CURDIR)/$(V3_DIR)/scan_shift scripts/scan_shift.sh $(V3_DIR)/final.v $(V3_DIR)/scan_chains.txt
	SCAN_CAPTURE_WORK=$(V3_DIR)/scan_capture scripts/scan_capture_faults.sh $(V3_DIR)/final.v $(V3_DIR)/scan_chains.txt
	$(MAKE) scan-capture CAPTURE_DIR=$(V3_DIR)
	$(MAKE) check-floorplan-v3 V3_PLACED_DEF=$(V3_DIR)/final.def
	$(MAKE) v3-pin-table
	$(MAKE) v3-spare-report

# Spare reach of release 3.0 on its final layout, with release 2.0 beside it (record 2026-12-26-spare-reach)
V3_REACH_RELEASES ?= 2.0=$(V2_DIR) 3.0=$(V3_DIR)
v3-spare-reach: $(V3_DIR)/final.stamp
	rm -f $(V3_DIR)/reach/*.spef
	$(PYTHON) scripts/spare_reach.py $(addprefix --release ,$(V3_REACH_RELEASES)) --spares 3.0 \
	  --trace 'u_bins.u_bank2.u_macro/A_DIN[9]' 'u_bins.u_bank3.rdata_q[5]$$_DFFE_PP0P_->u_bins.u_bank2.u_macro/A_DIN[9]' \
	    'u_bins.u_bank0.u_macro/A_DIN[56]' \
	  --work $(V3_DIR)/reach --output $(V3_DIR)/reach/spare_reach.txt --threads $(NUM_CORES)

# Exception report with release 2.1's BIST result constraint, whose crossing ends on the two first stages
V3_EXCEPTION_DIR = $(V3_DIR)/exceptions
V3_FIRST_STAGES = $(V3_DIR)/bist_first_stages.txt
.PHONY: v3-exception-report v3-views check-v3-views v3-arcs v3-doc-tables
v3-exception-report: $(V3_DIR)/final.stamp
	mkdir -p $(V3_EXCEPTION_DIR)
	grep -o 'u_regs\.u_sync_bist_[a-z]*\.stage1\$$[A-Za-z0-9_]*' $(V3_DIR)/final.v | sort -u \
	  | awk '{sub(/\$$.*/, ""); print $$0 " flop " $$0}' > $(V3_FIRST_STAGES)
	test $$(wc -l < $(V3_FIRST_STAGES)) -eq 2
	@failed=0; for mode in $(TIMING_MODES); do \
	  STAGE_INPUT_ODB=$(V3_DIR)/final.odb LIB_CORNERS=slow EXCEPTION_MODE=$$mode ECO_SDC=$(V3_EXTRA_SDC) \
	    ECO_USED=$(V3_FIRST_STAGES) EXCEPTION_REPORT=$(V3_EXCEPTION_DIR)/exceptions_$$mode.tsv \
	    $(call pnr_stage,scripts/exception_report_eco.tcl,$(V3_EXCEPTION_DIR)/exceptions_$$mode.log) > /dev/null || failed=1; \
	  grep '^exception report' $(V3_EXCEPTION_DIR)/exceptions_$$mode.log; \
	  grep -q 'ECO 2: the BIST result into hclk' $(V3_EXCEPTION_DIR)/exceptions_$$mode.log || failed=1; \
	  grep -q ' 0 outside their class$$' $(V3_EXCEPTION_DIR)/exceptions_$$mode.log || failed=1; \
	done; \
	if [ $$failed = 1 ]; then echo "exception report: FAIL"; exit 1; fi

# Hand-off views
# The abstract's outline, pins, layers and obstructions must equal release 2.0's. Its antenna figures come from the
# wires and cells on each port net inside the block, which a new layout changes, so they are compared apart.
V3_VIEW_DIR = $(V3_DIR)/views
v3-views: $(V3_DIR)/gds.stamp
	$(MAKE) views LAYOUT_DIR=$(V3_DIR) VIEW_DIR=$(V3_VIEW_DIR) VIEW_CHAIN_DIR=$(V3_DIR) SYNTH_DIR=$(V3_SYNTH_DIR)
	diff <(grep -v ANTENNA $(V2_VIEW_DIR)/$(DESIGN).lef) <(grep -v ANTENNA $(V3_VIEW_DIR)/$(DESIGN).lef)
	@echo "v3 views: $(V3_VIEW_DIR)/$(DESIGN).lef has release 2.0's geometry"
	-$(MAKE) --no-print-directory check-v3-abstract

# The abstract byte for byte: fails while the antenna figures of the port nets differ from release 2.0's
.PHONY: check-v3-abstract
check-v3-abstract:
	@pins=$$(diff $(V2_VIEW_DIR)/$(DESIGN).lef $(V3_VIEW_DIR)/$(DESIGN).lef | grep -c "^> *ANTENNA"); \
	if cmp -s $(V2_VIEW_DIR)/$(DESIGN).lef $(V3_VIEW_DIR)/$(DESIGN).lef; then \
	  echo "v3 abstract: equals release 2.0's byte for byte"; \
	else echo "v3 abstract: FAIL, $$pins antenna lines differ from release 2.0's"; exit 1; fi

# The abstract's antenna figures against release 2.0's, pin by pin, with the cells on each port net; the committed
# copy is doc/abstract_antenna_v3.rst. The comparison must fail on a copy with one port shape moved and on one with
# an antenna line that it can't read.
V3_ABSTRACT_DIR = $(V3_DIR)/abstract
.PHONY: v3-abstract-report
v3-abstract-report:
	mkdir -p $(V3_ABSTRACT_DIR)
	$(PYTHON) scripts/abstract_compare.py $(V2_VIEW_DIR)/$(DESIGN).lef $(V3_VIEW_DIR)/$(DESIGN).lef \
	  --def-old $(V2_DIR)/final.def --def-new $(V3_DIR)/final.def --old-name "release 2.0" --new-name "release 3.0" \
	  --source "Inputs: the abstracts of make v2-views and make v3-views and the final DEFs, sha256 $$(sha256sum $(V2_DIR)/final.def | cut -c1-8)... and $$(sha256sum $(V3_DIR)/final.def | cut -c1-8)...." \
	  --rst $(V3_ABSTRACT_DIR)/abstract_antenna.rst > $(V3_ABSTRACT_DIR)/abstract_antenna.log
	head -1 $(V3_ABSTRACT_DIR)/abstract_antenna.log
	sed '0,/RECT  /s/RECT  \([0-9]\)/RECT  1\1/' $(V3_VIEW_DIR)/$(DESIGN).lef > $(V3_ABSTRACT_DIR)/moved_pin.lef
	sed '0,/ANTENNAGATEAREA/s/ANTENNAGATEAREA \([0-9.]*\)/ANTENNAGATEAREA \1x/' $(V3_VIEW_DIR)/$(DESIGN).lef \
	  > $(V3_ABSTRACT_DIR)/bad_line.lef
	@for bad in moved_pin bad_line; do \
	  if $(PYTHON) scripts/abstract_compare.py $(V2_VIEW_DIR)/$(DESIGN).lef $(V3_ABSTRACT_DIR)/$$bad.lef \
	      > $(V3_ABSTRACT_DIR)/$$bad.log; then \
	    echo "abstract compare: passed $$bad.lef, which it must fail"; exit 1; \
	  else echo "abstract compare: failed $$bad.lef as it must: $$(tail -1 $(V3_ABSTRACT_DIR)/$$bad.log)"; fi; \
	done

check-v3-views:
	$(MAKE) check-views LAYOUT_DIR=$(V3_DIR) VIEW_DIR=$(V3_VIEW_DIR)

# Every Liberty arc that moved by more than 10 ps from release 2.0's views, against the integration notes' table
V3_ARCS = $(V3_DIR)/liberty_arcs.rst
V3_ARCS_TITLE = Liberty arcs of release 3.0 that moved by more than 10 ps from release 2.0's
v3-arcs:
	$(PYTHON) scripts/liberty_arcs.py \
	  --corner slow $(V2_VIEW_DIR)/$(DESIGN)_slow.lib $(V3_VIEW_DIR)/$(DESIGN)_slow.lib \
	  --corner fast $(V2_VIEW_DIR)/$(DESIGN)_fast.lib $(V3_VIEW_DIR)/$(DESIGN)_fast.lib \
	  --title "$(V3_ARCS_TITLE)" --list-new-arcs --output $(V3_ARCS)
	diff -q $(V3_ARCS) doc/liberty_arcs_v3.rst

v3-doc-tables:
	$(PYTHON) scripts/liberty_arcs.py \
	  --corner slow $(V2_VIEW_DIR)/$(DESIGN)_slow.lib $(V3_VIEW_DIR)/$(DESIGN)_slow.lib \
	  --corner fast $(V2_VIEW_DIR)/$(DESIGN)_fast.lib $(V3_VIEW_DIR)/$(DESIGN)_fast.lib \
	  --title "$(V3_ARCS_TITLE)" --list-new-arcs --output doc/liberty_arcs_v3.rst

# The bist_status runs with the random first-stage model on release 3.0's RTL, synthesized and final netlists
.PHONY: bist-status-v3 v3-xcheck
bist-status-v3: $(V3_SRC)/sources.stamp $(V3_SYNTH_NETLIST) $(V3_DIR)/final.stamp
	$(MAKE) bist-status-rtl BIST_STATUS_RTL=$(V3_SRC)/rtl ID_REVISION=2
	$(MAKE) bist-status-gates NETLIST=$(V3_SYNTH_NETLIST) ID_REVISION=2
	$(MAKE) bist-status-gates NETLIST=$(V3_DIR)/final.v ID_REVISION=2

# Four-state check of the control outputs on release 3.0's RTL
v3-xcheck: $(V3_SRC)/sources.stamp
	XCHECK_RTL=$(CURDIR)/$(V3_SRC)/rtl XCHECK_WORK=$(CURDIR)/$(V3_DIR)/xcheck scripts/xcheck.sh

# Energy of the reference acquisition on releases 2.0 and 3.0, with sign-off's typical parasitics of each
# The simulations need no parasitics and run beside the sign-off runs; the timer steps and the check follow them.
ENERGY_V2 = POWER_NETLIST=$(V2_DIR)/final.v POWER_DEF=$(V2_DIR)/final.def POWER_SDC=constraints/func.sdc \
  POWER_OUT=build/power/v2 POWER_SPEF=build/signoff/$(DESIGN)_v2/parasitics/typ_1p20V_25C.spef
ENERGY_V3 = POWER_NETLIST=$(V3_DIR)/final.v POWER_DEF=$(V3_DIR)/final.def POWER_SDC="constraints/func.sdc $(V3_EXTRA_SDC)" \
  POWER_OUT=build/power/v3 POWER_SPEF=build/signoff/$(DESIGN)_v3/parasitics/typ_1p20V_25C.spef
.PHONY: energy-activity energy
energy-activity:
	$(MAKE) -j 4 phase-activity $(ENERGY_V2) & v2=$$!; $(MAKE) -j 4 phase-activity $(ENERGY_V3); v3=$$?; \
	wait $$v2 && [ $$v3 -eq 0 ]

energy: energy-activity
	$(MAKE) phase-power $(ENERGY_V2)
	$(MAKE) phase-power $(ENERGY_V3)
	$(MAKE) energy-check-fails POWER_BASE=build/power/v2
	$(MAKE) energy-check POWER_BASE=build/power/v2 POWER_NEW=build/power/v3
