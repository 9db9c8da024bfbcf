# Release 2.0: the flow of release 1.0 with its own pin plan and spare cells, on the synthesized ECO 1 netlist
# The stages run the same scripts with the same settings, in their own folder. Pins take release 2.0's pin
# script, the spares stage comes between global and detailed placement, which CI's flow reaches, and each clock pin
# gets one root buffer after the clock tree stage.

include flow/settings_v2.mk

$(V2_DIR):
	mkdir -p $@

# A stage of release 2.0: name, script, upstream stage, extra inputs, settings
v2_stage = $(call stage_in,$(1),$(2),$(3),$(4),$(5),$(V2_DIR),$(V2_NETLIST))

$(eval $(call v2_stage,floorplan,floorplan.tcl,,$(OUTLINE_FILE),$(FLOORPLAN_SETTINGS)))
$(eval $(call v2_stage,scan_swap,scan_swap.tcl,floorplan,,SCAN_SWAP))
$(eval $(call v2_stage,grid,grid.tcl,scan_swap,,$(GRID_SETTINGS)))
$(eval $(call v2_stage,pins,pins_v2.tcl,grid,$(V2_PIN_PLAN),V2_PIN_PLAN MACRO_HALO))
$(eval $(call v2_stage,slices,slices.tcl,pins,flow/slice_slots.tcl,$(SLICES_SETTINGS)))
$(eval $(call v2_stage,place_initial,place_initial.tcl,slices,,PLACE_DENSITY))
$(eval $(call v2_stage,scan_stitch,scan_stitch.tcl,place_initial,,$(SCAN_STITCH_SETTINGS)))
$(eval $(call v2_stage,global_place,global_place.tcl,scan_stitch,$(FLOW_SDC_FILES),$(GLOBAL_PLACE_SETTINGS)))
$(eval $(call v2_stage,spares,spares.tcl,global_place,flow/slice_slots.tcl,SPARE_PREFIX SPARE_PITCH SPARE_MIX SPARE_TIE_CELL SPARE_TIE_PIN SPARE_TIE_FANOUT))
$(eval $(call v2_stage,detail_place,detail_place.tcl,spares,$(FLOW_SDC_FILES) flow/slice_slots.tcl,$(DETAIL_PLACE_SETTINGS)))
$(eval $(call v2_stage,cts,cts.tcl,detail_place,$(CORNER_INPUTS) flow/slice_slots.tcl,$(CTS_SETTINGS)))
$(eval $(call v2_stage,clock_root,clock_root.tcl,cts,$(CORNER_INPUTS),$(TIMING_SETTINGS) CLOCK_PORTS CLOCK_ROOT_CELL))
$(eval $(call v2_stage,global_route,global_route.tcl,clock_root,$(CORNER_INPUTS),$(GLOBAL_ROUTE_SETTINGS)))
$(eval $(call v2_stage,detail_route,detail_route.tcl,global_route,$(CORNER_INPUTS) $(V2_DIR)/global_route.guide,$(TIMING_SETTINGS) $(ROUTE_SETTINGS)))
$(eval $(call v2_stage,eco,eco.tcl,detail_route,$(CORNER_INPUTS),$(TIMING_SETTINGS) $(ROUTE_SETTINGS) ECO_SETUP_MARGIN))
$(eval $(call v2_stage,final,finish.tcl,eco,$(CORNER_INPUTS),$(FINAL_SETTINGS)))

# Stream the final layout with the kit's cell and macro layouts
$(V2_DIR)/gds.stamp: $(V2_DIR)/final.stamp FORCE
	@$(PYTHON) flow/stamp.py $@ --inputs flow/gds.py $(V2_DIR)/final.def $(GDS_FILES) \
	  --outputs $(V2_DIR)/final.gds \
	  -- $(PYTHON_EXE) flow/gds.py --def $(V2_DIR)/final.def --tech $(KLAYOUT_TECH) --map $(KLAYOUT_MAP) \
	  --lef $(TECH_LEF) $(LEF_FILES) --gds $(GDS_FILES) --top $(DESIGN) --output $(V2_DIR)/final.gds

# Draw the placed and the routed design
$(V2_DIR)/picture.stamp: $(V2_DIR)/detail_place.stamp FORCE
	@$(PYTHON) flow/stamp.py $@ --inputs flow/picture.tcl $(V2_DIR)/detail_place.def \
	  --outputs $(V2_DIR)/placed.png \
	  -- env QT_QPA_PLATFORM=offscreen STAGE_DIR=$(V2_DIR) STAGE_INPUT_DEF=$(V2_DIR)/detail_place.def \
	  openroad -threads $(NUM_CORES) -no_splash -exit -log $(V2_DIR)/picture.log flow/picture.tcl

$(V2_DIR)/route_picture.stamp: $(V2_DIR)/final.stamp FORCE
	@$(PYTHON) flow/stamp.py $@ --inputs flow/route_picture.tcl $(V2_DIR)/final.def \
	  --outputs $(V2_DIR)/routed.png \
	  -- env QT_QPA_PLATFORM=offscreen STAGE_DIR=$(V2_DIR) STAGE_INPUT_DEF=$(V2_DIR)/final.def \
	  openroad -threads $(NUM_CORES) -no_splash -exit -log $(V2_DIR)/route_picture.log flow/route_picture.tcl

.PHONY: v2-place v2-route ci-flow-v2 check-pin-swap-v2 constraint-check-v2 check-floorplan-v2 equivalence-placed-v2 port-nets pin-table \
  spare-report v2-views check-v2-views v2-layout-checks
v2-place: $(V2_DIR)/detail_place.stamp $(V2_DIR)/picture.stamp
v2-route: $(V2_DIR)/gds.stamp $(V2_DIR)/route_picture.stamp

# CI's flow of release 2.0: through detailed placement, which holds the spares, with its constraint and floorplan checks
constraint-check-v2: $(V2_DIR)/global_place.stamp
	$(MAKE) constraint-check STAGE_DIR=$(V2_DIR) PNR_NETLIST=$(V2_NETLIST)

V2_PLACED_DEF ?= $(V2_DIR)/detail_place.def
V2_SPARE_RULES = flow/spare_rules_v2.txt
check-floorplan-v2:
	$(PYTHON) scripts/check_floorplan.py --def $(V2_PLACED_DEF) --chains $(V2_DIR)/scan_chains.txt \
	  --pin-plan $(V2_PIN_PLAN) --spare-prefix $(SPARE_PREFIX) --spare-rules $(V2_SPARE_RULES)

ci-flow-v2: $(V2_DIR)/detail_place.stamp constraint-check-v2 check-floorplan-v2

# The pin rules must fail on a copy of the placed DEF with two bits of one bus swapped
check-pin-swap-v2: $(V2_DIR)/detail_place.stamp
	PIN_SWAP_WORK=$(V2_DIR)/pin_swap scripts/check_pin_swap.sh $(V2_DIR)/detail_place.def $(V2_DIR)/scan_chains.txt \
	  $(V2_PIN_PLAN) --spare-prefix $(SPARE_PREFIX)

# Prove release 2.0's placed netlist, with its chains and spares, equal to the patched RTL
equivalence-placed-v2: $(V2_DIR)/detail_place.stamp
	$(MAKE) equivalence EQUIV_NETLIST=$(V2_DIR)/detail_place.v EQUIV_SCAN=1 EQUIV_DIR=$(V2_DIR)/equivalence \
	  EQUIV_RTL_DIR=$(ECO_DIR)/rtl SYNTH_DIR=$(ECO_SYNTH_DIR)

# Judge the pin plan at global route against release 1.0
PORT_NETS_DIR = build/port_nets
port-nets: $(STAGE_DIR)/global_route.stamp $(V2_DIR)/global_route.stamp
	mkdir -p $(PORT_NETS_DIR)
	for release in pnr v2; do \
	  STAGE_DIR=build/$$release STAGE_INPUT_ODB=build/$$release/global_route.odb \
	    $(call pnr_stage,scripts/port_nets.tcl,$(PORT_NETS_DIR)/$$release.log) > /dev/null || exit 1; \
	done
	$(PYTHON) scripts/port_nets.py --layout 1.0 $(PORT_NETS_DIR)/pnr.log $(STAGE_DIR)/global_route.log \
	  --layout 2.0 $(PORT_NETS_DIR)/v2.log $(V2_DIR)/global_route.log --output $(PORT_NETS_DIR)/port_nets.rst

# Pin table and spare report of the final layout
pin-table: $(V2_DIR)/final.stamp
	$(PYTHON) scripts/pin_table.py --def $(V2_DIR)/final.def --plan $(V2_PIN_PLAN) --compare $(STAGE_DIR)/final.def \
	  --output $(V2_DIR)/pin_table.rst

spare-report: $(V2_DIR)/final.stamp
	$(PYTHON) scripts/spare_report.py --def $(V2_DIR)/final.def --prefix $(SPARE_PREFIX) --output $(V2_DIR)/spare_report.txt

# The spares' share of the power that sign-off measured on the workload
V2_POWER_TABLE ?= build/signoff/baltrum_acq_v2/power/instances.tsv
.PHONY: spare-power
spare-power:
	$(PYTHON) scripts/spare_report.py --def $(V2_DIR)/final.def --prefix $(SPARE_PREFIX) --power $(V2_POWER_TABLE) \
	  --output $(V2_DIR)/spare_power.txt

# Copy the pin table and the spare report into the integration notes
.PHONY: doc-tables
doc-tables: pin-table spare-report
	cp $(V2_DIR)/pin_table.rst doc/pin_table_v2.rst
	cp $(V2_DIR)/spare_report.txt doc/spare_report_v2.txt

# Hand-off views of release 2.0, in a folder of their own
V2_VIEW_DIR = $(V2_DIR)/views
v2-views: $(V2_DIR)/gds.stamp
	$(MAKE) views LAYOUT_DIR=$(V2_DIR) VIEW_DIR=$(V2_VIEW_DIR) VIEW_CHAIN_DIR=$(V2_DIR) SYNTH_DIR=$(ECO_SYNTH_DIR)
	@if cmp -s $(VIEW_DIR)/$(DESIGN).lef $(V2_VIEW_DIR)/$(DESIGN).lef; then \
	  echo "v2 views: the abstract equals release 1.0's, though the pins moved"; exit 1; fi
	@echo "v2 views: $(V2_VIEW_DIR)/$(DESIGN).lef is new"

check-v2-views:
	$(MAKE) check-views LAYOUT_DIR=$(V2_DIR) VIEW_DIR=$(V2_VIEW_DIR)

# Every own check of release 1.0, on release 2.0's layout, with its own chains and placed netlist
v2-layout-checks: $(V2_DIR)/gds.stamp
	$(MAKE) layout-checks LAYOUT_DIR=$(V2_DIR) LAYOUT_CHAINS=$(V2_DIR)/scan_chains.txt
	$(MAKE) scan-capture CAPTURE_DIR=$(V2_DIR)
	$(MAKE) check-floorplan-v2 V2_PLACED_DEF=$(V2_DIR)/final.def
	$(MAKE) pin-table
	$(MAKE) spare-report

# Draw one spare cluster of the final layout
SPARE_CLUSTER ?= $(SPARE_PREFIX)5_2_
$(V2_DIR)/spare_picture.stamp: $(V2_DIR)/final.stamp FORCE
	@$(PYTHON) flow/stamp.py $@ --inputs flow/spare_picture.tcl $(V2_DIR)/final.def \
	  --values 'SPARE_CLUSTER=$(SPARE_CLUSTER)' --outputs $(V2_DIR)/spare_cluster.png \
	  -- env QT_QPA_PLATFORM=offscreen STAGE_INPUT_DEF=$(V2_DIR)/final.def SPARE_CLUSTER=$(SPARE_CLUSTER) \
	  SPARE_PICTURE=$(V2_DIR)/spare_cluster.png \
	  openroad -gui -threads $(NUM_CORES) -no_splash -log $(V2_DIR)/spare_picture.log flow/spare_picture.tcl
