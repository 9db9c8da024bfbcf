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
$(eval $(call v4_stage,strap_rows,strap_rows.tcl,grid,,STRAP_PAIR_GAP STRAP_PAIR_MARGIN STRAP_PAIR_DENSITY))
$(eval $(call v4_stage,pins,pins_v2.tcl,strap_rows,$(V2_PIN_PLAN),V2_PIN_PLAN MACRO_HALO))
$(eval $(call v4_stage,slices,slices_v3.tcl,pins,flow/slice_slots.tcl,$(SLICES_SETTINGS)))
$(eval $(call v4_stage,place_initial,place_initial.tcl,slices,,PLACE_DENSITY))
$(eval $(call v4_stage,scan_stitch,scan_stitch.tcl,place_initial,,$(SCAN_STITCH_SETTINGS)))
$(eval $(call v4_stage,global_place,global_place.tcl,scan_stitch,$(V4_SDC_INPUTS),$(GLOBAL_PLACE_SETTINGS)))
$(eval $(call v4_stage,spares,spares_v3.tcl,global_place,flow/slice_slots.tcl,$(SPARES_V3_SETTINGS)))
$(eval $(call v4_stage,detail_place,detail_place.tcl,spares,$(V4_SDC_INPUTS) flow/slice_slots.tcl,$(DETAIL_PLACE_SETTINGS)))
$(eval $(call v4_stage,cts,cts_v3.tcl,detail_place,$(V4_CORNER_INPUTS) flow/slice_slots.tcl,$(CTS_V3_SETTINGS)))
$(eval $(call v4_stage,macro_clock_pins,macro_clock_pins.tcl,cts,,))
$(eval $(call v4_stage,clock_root,clock_root.tcl,macro_clock_pins,$(V4_CORNER_INPUTS),$(TIMING_SETTINGS) CLOCK_PORTS CLOCK_ROOT_CELL))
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

.PHONY: ci-flow-v4 constraint-check-v4 check-floorplan-v4 check-floorplan-v4-faults equivalence-placed-v4 \
  v4-layout-checks v4-pin-table v4-spare-report v4-spare-reach v4-exception-report v4-views check-v4-views \
  check-v4-abstract v4-abstract-report v4-arcs v4-doc-tables bist-status-v4 v4-xcheck

# CI's flow of release 4.0: through detailed placement, with its constraint and floorplan checks
constraint-check-v4: $(V4_DIR)/global_place.stamp
	$(MAKE) constraint-check STAGE_DIR=$(V4_DIR) PNR_NETLIST=$(V4_NETLIST) SDC_DIR=$(V4_SDC_DIR)

V4_PLACED_DEF ?= $(V4_DIR)/detail_place.def
check-floorplan-v4:
	$(PYTHON) scripts/check_floorplan.py --def $(V4_PLACED_DEF) --chains $(V4_DIR)/scan_chains.txt \
	  --pin-plan $(V2_PIN_PLAN) --spare-prefix $(SPARE_PREFIX) --spare-rules $(V4_SPARE_RULES)

ci-flow-v4: $(V4_DIR)/detail_place.stamp constraint-check-v4 check-floorplan-v4

# The spare rules must fail on copies of the placed DEF with one cluster taken out and with a cell in the blocked rows
check-floorplan-v4-faults: $(V4_DIR)/detail_place.stamp
	SPARE_FAULT_WORK=$(V4_DIR)/spare_faults scripts/check_spare_faults.sh $(V4_DIR)/detail_place.def \
	  $(V4_DIR)/scan_chains.txt $(V2_PIN_PLAN) $(SPARE_PREFIX) $(V4_SPARE_RULES)

# Prove release 4.0's placed netlist, with its chains and spares, equal to its RTL
equivalence-placed-v4: $(V4_DIR)/detail_place.stamp
	$(MAKE) equivalence EQUIV_NETLIST=$(V4_DIR)/detail_place.v EQUIV_SCAN=1 EQUIV_DIR=$(V4_DIR)/equivalence \
	  EQUIV_RTL_DIR=$(V4_SRC)/rtl SYNTH_DIR=$(V4_SYNTH_DIR)

# Pin table and spare report of the final layout
v4-pin-table: $(V4_DIR)/final.stamp
	$(PYTHON) scripts/pin_table.py --def $(V4_DIR)/final.def --plan $(V2_PIN_PLAN) --compare $(V2_DIR)/final.def \
	  --output $(V4_DIR)/pin_table.rst

v4-spare-report: $(V4_DIR)/final.stamp
	$(PYTHON) scripts/spare_report.py --def $(V4_DIR)/final.def --prefix $(SPARE_PREFIX) --access $(TECH_LEF) \
	  --output $(V4_DIR)/spare_report.txt

# Every own check of release 3.0, on release 4.0's layout, with its own chains, placed netlist, constraints and spare
# rules
v4-layout-checks: $(V4_DIR)/gds.stamp
	$(MAKE) slice-report SLICE_ODB=$(V4_DIR)/final.odb SLICE_LOG_DIR=$(V4_DIR)
	$(MAKE) clock-report LAYOUT_DIR=$(V4_DIR) SDC_DIR=$(V4_SDC_DIR)
	$(MAKE) v4-exception-report
	$(MAKE) check-tm2 LAYOUT_DIR=$(V4_DIR)
	SCAN_SHIFT_WORK=$(CURDIR)/$(V4_DIR)/scan_shift scripts/scan_shift.sh $(V4_DIR)/final.v $(V4_DIR)/scan_chains.txt
	SCAN_CAPTURE_WORK=$(V4_DIR)/scan_capture SCAN_CAPTURE_MORE_FAULTS='$(V4_CAPTURE_FAULTS)' \
	  scripts/scan_capture_faults.sh $(V4_DIR)/final.v $(V4_DIR)/scan_chains.txt
	$(MAKE) scan-capture CAPTURE_DIR=$(V4_DIR)
	$(MAKE) check-floorplan-v4 V4_PLACED_DEF=$(V4_DIR)/final.def
	$(MAKE) v4-pin-table
	$(MAKE) v4-spare-report

# Spare reach of release 4.0 on its final layout at 130 MHz, a report with no bar. Every release in one call is timed
# with the same constraints, so release 3.0's figures at 115 MHz come from its own target.
V4_REACH_RELEASES ?= 4.0=$(V4_DIR)
V4_REACH_SPARES ?= 4.0
v4-spare-reach: $(V4_DIR)/final.stamp
	rm -f $(V4_DIR)/reach/*.spef
	SDC_DIR=$(V4_SDC_DIR) $(PYTHON) scripts/spare_reach.py $(addprefix --release ,$(V4_REACH_RELEASES)) --spares $(V4_REACH_SPARES) \
	  --work $(V4_DIR)/reach --output $(V4_DIR)/reach/spare_reach.txt --threads $(NUM_CORES)

# Exception report with release 2.1's BIST result constraint, whose crossing ends on the two first stages
V4_EXCEPTION_DIR = $(V4_DIR)/exceptions
V4_FIRST_STAGES = $(V4_DIR)/bist_first_stages.txt
v4-exception-report: $(V4_DIR)/final.stamp
	mkdir -p $(V4_EXCEPTION_DIR)
	grep -o 'u_regs\.u_sync_bist_[a-z]*\.stage1\$$[A-Za-z0-9_]*' $(V4_DIR)/final.v | sort -u \
	  | awk '{sub(/\$$.*/, ""); print $$0 " flop " $$0}' > $(V4_FIRST_STAGES)
	test $$(wc -l < $(V4_FIRST_STAGES)) -eq 2
	@failed=0; for mode in $(TIMING_MODES); do \
	  SDC_DIR=$(V4_SDC_DIR) STAGE_INPUT_ODB=$(V4_DIR)/final.odb LIB_CORNERS=slow EXCEPTION_MODE=$$mode ECO_SDC=$(V3_EXTRA_SDC) \
	    ECO_USED=$(V4_FIRST_STAGES) EXCEPTION_REPORT=$(V4_EXCEPTION_DIR)/exceptions_$$mode.tsv \
	    $(call pnr_stage,scripts/exception_report_eco.tcl,$(V4_EXCEPTION_DIR)/exceptions_$$mode.log) > /dev/null || failed=1; \
	  grep '^exception report' $(V4_EXCEPTION_DIR)/exceptions_$$mode.log; \
	  grep -q 'ECO 2: the BIST result into hclk' $(V4_EXCEPTION_DIR)/exceptions_$$mode.log || failed=1; \
	  grep -q ' 0 outside their class$$' $(V4_EXCEPTION_DIR)/exceptions_$$mode.log || failed=1; \
	done; \
	if [ $$failed = 1 ]; then echo "exception report: FAIL"; exit 1; fi

# Hand-off views
# The abstract's outline, pins, layers and obstructions must equal release 2.0's; its antenna figures move with the
# layout and are listed against release 3.0's.
V4_VIEW_DIR = $(V4_DIR)/views
v4-views: $(V4_DIR)/gds.stamp
	$(MAKE) views LAYOUT_DIR=$(V4_DIR) VIEW_DIR=$(V4_VIEW_DIR) VIEW_CHAIN_DIR=$(V4_DIR) SYNTH_DIR=$(V4_SYNTH_DIR) \
	  SDC_DIR=$(V4_SDC_DIR) VIEW_SDC=$(V4_FLOW_SDC)
	$(MAKE) check-v4-abstract

check-v4-abstract:
	diff <(grep -v ANTENNA $(V2_VIEW_DIR)/$(DESIGN).lef) <(grep -v ANTENNA $(V4_VIEW_DIR)/$(DESIGN).lef)
	@echo "v4 views: $(V4_VIEW_DIR)/$(DESIGN).lef has release 2.0's geometry"

check-v4-views:
	$(MAKE) check-views LAYOUT_DIR=$(V4_DIR) VIEW_DIR=$(V4_VIEW_DIR) SDC_DIR=$(V4_SDC_DIR) VIEW_SDC=$(V4_FLOW_SDC)

# The abstract's antenna figures against release 3.0's, pin by pin, with the cells on each port net; the committed
# copy is doc/abstract_antenna_v4.rst
V4_ABSTRACT_DIR = $(V4_DIR)/abstract
v4-abstract-report:
	mkdir -p $(V4_ABSTRACT_DIR)
	$(PYTHON) scripts/abstract_compare.py $(V3_VIEW_DIR)/$(DESIGN).lef $(V4_VIEW_DIR)/$(DESIGN).lef \
	  --def-old $(V3_DIR)/final.def --def-new $(V4_DIR)/final.def --old-name "release 3.0" --new-name "release 4.0" \
	  --source "Inputs: the abstracts of make v3-views and make v4-views and the final DEFs, sha256 $$(sha256sum $(V3_DIR)/final.def | cut -c1-8)... and $$(sha256sum $(V4_DIR)/final.def | cut -c1-8)...." \
	  --rst $(V4_ABSTRACT_DIR)/abstract_antenna.rst > $(V4_ABSTRACT_DIR)/abstract_antenna.log || true
	head -1 $(V4_ABSTRACT_DIR)/abstract_antenna.log
	test -s $(V4_ABSTRACT_DIR)/abstract_antenna.rst

# Every Liberty arc that moved by more than 10 ps from release 3.0's views, against the integration notes' table
V4_ARCS = $(V4_DIR)/liberty_arcs.rst
V4_ARCS_TITLE = Liberty arcs of release 4.0 that moved by more than 10 ps from release 3.0's
v4-arcs:
	$(PYTHON) scripts/liberty_arcs.py \
	  --corner slow $(V3_VIEW_DIR)/$(DESIGN)_slow.lib $(V4_VIEW_DIR)/$(DESIGN)_slow.lib \
	  --corner fast $(V3_VIEW_DIR)/$(DESIGN)_fast.lib $(V4_VIEW_DIR)/$(DESIGN)_fast.lib \
	  --title "$(V4_ARCS_TITLE)" --list-new-arcs --output $(V4_ARCS)
	diff -q $(V4_ARCS) doc/liberty_arcs_v4.rst

v4-doc-tables:
	$(PYTHON) scripts/liberty_arcs.py \
	  --corner slow $(V3_VIEW_DIR)/$(DESIGN)_slow.lib $(V4_VIEW_DIR)/$(DESIGN)_slow.lib \
	  --corner fast $(V3_VIEW_DIR)/$(DESIGN)_fast.lib $(V4_VIEW_DIR)/$(DESIGN)_fast.lib \
	  --title "$(V4_ARCS_TITLE)" --list-new-arcs --output doc/liberty_arcs_v4.rst
	cp $(V4_ABSTRACT_DIR)/abstract_antenna.rst doc/abstract_antenna_v4.rst

# The bist_status runs with the random first-stage model on release 4.0's RTL, synthesized and final netlists
bist-status-v4: $(V4_SRC)/sources.stamp $(V4_SYNTH_NETLIST) $(V4_DIR)/final.stamp
	$(MAKE) bist-status-rtl BIST_STATUS_RTL=$(V4_SRC)/rtl ID_REVISION=3 BIST_STATUS_PERIOD=7.692
	$(MAKE) bist-status-gates NETLIST=$(V4_SYNTH_NETLIST) ID_REVISION=3 BIST_STATUS_PERIOD=7.692
	$(MAKE) bist-status-gates NETLIST=$(V4_DIR)/final.v ID_REVISION=3 BIST_STATUS_PERIOD=7.692

# Four-state check of the control outputs on release 4.0's RTL
v4-xcheck: $(V4_SRC)/sources.stamp
	XCHECK_RTL=$(CURDIR)/$(V4_SRC)/rtl XCHECK_WORK=$(CURDIR)/$(V4_DIR)/xcheck scripts/xcheck.sh

# Macro reads of the final layout at the slow corner: each read port's clock slew, the load on its read pins and its
# worst read path's slack
.PHONY: v4-macro-reads
v4-macro-reads: $(V4_DIR)/final_timing.stamp
	$(V4_ENV) STAGE_DIR=$(V4_DIR) STAGE_INPUT_ODB=$(V4_DIR)/final.odb LIB_CORNERS=slow \
	  MACRO_READ_REPORT=$(V4_DIR)/macro_reads.txt \
	  $(call pnr_stage,scripts/macro_reads.tcl,$(V4_DIR)/macro_reads.log) > /dev/null
	cat $(V4_DIR)/macro_reads.txt
	tail -1 $(V4_DIR)/macro_reads.log

# Resolution time of every synchronizer's first stage at the slow corner, and its MTBF under an assumed time
# constant and window (the kit gives no metastability data)
SYNC_TAU_NS ?= 0.1
SYNC_WINDOW_NS ?= 0.1
.PHONY: v4-sync-mtbf
v4-sync-mtbf: $(V4_DIR)/final_timing.stamp
	$(V4_ENV) STAGE_DIR=$(V4_DIR) STAGE_INPUT_ODB=$(V4_DIR)/final.odb LIB_CORNERS=slow SYNC_TAU_NS=$(SYNC_TAU_NS) \
	  SYNC_WINDOW_NS=$(SYNC_WINDOW_NS) SYNC_REPORT=$(V4_DIR)/sync_mtbf.txt \
	  $(call pnr_stage,scripts/sync_mtbf.tcl,$(V4_DIR)/sync_mtbf.log) > /dev/null
	cat $(V4_DIR)/sync_mtbf.txt
	tail -1 $(V4_DIR)/sync_mtbf.log
