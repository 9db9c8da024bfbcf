# ECO 2 and release 2.1: a metal-only change on the routed layout of release 2.0
# The patches in eco/ go onto copies of ECO 1's patched RTL and bench (release 2.0's function), the patched RTL is
# synthesized as the reference, and its difference from release 2.0's synthesis is made on release 2.0's final
# database with its spare cells. Nothing here is read by a stage of releases 1.0, 1.1 or 2.0.

ECO2_DIR = build/eco2

.PHONY: eco2-sources
eco2-sources: $(ECO2_DIR)/sources.stamp
$(ECO2_DIR)/sources.stamp: build/eco/sources.stamp FORCE
	@mkdir -p $(ECO2_DIR)
	@$(PYTHON) flow/stamp.py $@ --inputs eco/eco1_rtl.patch eco/eco1_tb.patch eco/eco2_rtl.patch eco/eco2_tb.patch \
	  $(RTL_FILES) $(sort $(wildcard tb/*.sv)) \
	  --outputs $(ECO2_DIR)/rtl/acq_regs.sv $(ECO2_DIR)/tb/baltrum_acq_tb.sv \
	  -- bash -c 'set -e; rm -rf $(ECO2_DIR)/rtl $(ECO2_DIR)/tb; cp -r build/eco/rtl build/eco/tb $(ECO2_DIR)/; \
	    patch -p1 --no-backup-if-mismatch -d $(ECO2_DIR) -i $(CURDIR)/eco/eco2_rtl.patch; \
	    patch -p1 --no-backup-if-mismatch -d $(ECO2_DIR) -i $(CURDIR)/eco/eco2_tb.patch'

# The change on the spare cells, found from both syntheses and written as layout commands
ECO2_PREFIX = eco2
ECO2_HOLD = scan_en=0 test_mode=0
ECO2_SDC = eco/eco2.sdc
ECO2_CHAIN = 8
# Spares whose pins release 2.0's wires cover: the router reached them only by moving those wires (record of ECO 2)
ECO2_AVOID = spare_5_4_or2 spare_4_5_and2 spare_4_4_flop spare_4_3_mux2 spare_3_4_mux2
ECO2_FILES = $(ECO2_DIR)/$(ECO2_PREFIX)_commands.tcl $(ECO2_DIR)/$(ECO2_PREFIX)_used.txt $(ECO2_DIR)/$(ECO2_PREFIX)_nets.txt
ECO2_CHAINS = $(ECO2_DIR)/scan_chains.txt
ECO2_PLANNED = $(ECO2_DIR)/$(ECO2_PREFIX)_planned.v
ECO2_WIRES = $(ECO2_DIR)/$(ECO2_PREFIX)_wires.txt
$(ECO2_DIR):
	mkdir -p $@

$(ECO2_DIR)/eco_spares.stamp: $(ECO2_SYNTH_NETLIST) $(V2_DIR)/final.stamp FORCE | $(ECO2_DIR)
	@$(PYTHON) flow/stamp.py $@ --inputs scripts/eco_spares.py scripts/eco_diff.py scripts/bdd.py $(ECO_SYNTH_NETLIST) \
	  $(ECO2_SYNTH_NETLIST) $(V2_DIR)/final.v $(V2_DIR)/final.def $(V2_DIR)/scan_chains.txt $(SLOW_LIB_FILES) \
	  --values 'ECO2_PREFIX=$(ECO2_PREFIX)' 'ECO2_HOLD=$(ECO2_HOLD)' 'ECO2_CHAIN=$(ECO2_CHAIN)' 'ECO2_AVOID=$(ECO2_AVOID)' 'SPARE_PREFIX=$(SPARE_PREFIX)' \
	  --outputs $(ECO2_FILES) $(ECO2_CHAINS) $(ECO2_PLANNED) $(ECO2_WIRES) $(ECO2_DIR)/$(ECO2_PREFIX)_report.txt \
	  -- $(PYTHON) scripts/eco_spares.py --old $(ECO_SYNTH_NETLIST) --new $(ECO2_SYNTH_NETLIST) \
	    --layout $(V2_DIR)/final.v --def $(V2_DIR)/final.def --liberty $(SLOW_LIB_FILES) --hold $(ECO2_HOLD) \
	    --prefix $(SPARE_PREFIX) --eco $(ECO2_PREFIX) --clock hclk --reset hresetn --scan-enable scan_en \
	    --chain $(ECO2_CHAIN) --avoid $(ECO2_AVOID) --commands $(ECO2_DIR)/$(ECO2_PREFIX)_commands.tcl \
	    --used $(ECO2_DIR)/$(ECO2_PREFIX)_used.txt --nets $(ECO2_DIR)/$(ECO2_PREFIX)_nets.txt \
	    --chains-in $(V2_DIR)/scan_chains.txt --chains-out $(ECO2_CHAINS) --netlist-out $(ECO2_PLANNED) \
	    --wires $(ECO2_WIRES) \
	    --report $(ECO2_DIR)/$(ECO2_PREFIX)_report.txt

# Connect the spares on release 2.0's routed database and route the touched nets; the nets that the router would
# move are held, and keep their wires from release 2.0
ECO2_HOLD_ROUNDS = 6
$(ECO2_DIR)/eco.stamp: $(ECO2_DIR)/eco_spares.stamp FORCE
	@STAGE_DIR=$(ECO2_DIR) STAGE_INPUT_ODB=$(V2_DIR)/final.odb ECO_COMMANDS=$(ECO2_DIR)/$(ECO2_PREFIX)_commands.tcl \
	  ECO_NETS=$(ECO2_DIR)/$(ECO2_PREFIX)_nets.txt ECO_USED=$(ECO2_DIR)/$(ECO2_PREFIX)_used.txt \
	  ECO_HOLD_ROUNDS=$(ECO2_HOLD_ROUNDS) $(PYTHON) flow/stamp.py $@ \
	  --inputs flow/eco2.tcl tools/pnr_trial.tcl $(CORNER_INPUTS) $(V2_DIR)/final.odb $(ECO2_FILES) \
	  --values $(foreach v,$(TIMING_SETTINGS) $(ROUTE_SETTINGS) ECO2_HOLD_ROUNDS,'$(v)=$($(v))') \
	  --outputs $(ECO2_DIR)/eco.odb $(ECO2_DIR)/eco.def $(ECO2_DIR)/eco.held.txt \
	  -- $(call pnr_stage,flow/eco2.tcl,$(ECO2_DIR)/eco.log)

# Check, extract, write the netlists and time with the change's constraints; the rows are full, so no fill is added
$(ECO2_DIR)/final.stamp: $(ECO2_DIR)/eco.stamp FORCE
	@STAGE_DIR=$(ECO2_DIR) STAGE_INPUT_ODB=$(ECO2_DIR)/eco.odb ECO_SDC=$(ECO2_SDC) \
	  ECO_USED=$(ECO2_DIR)/$(ECO2_PREFIX)_used.txt $(PYTHON) flow/stamp.py $@ \
	  --inputs flow/eco2_finish.tcl $(CORNER_INPUTS) $(ECO2_SDC) $(ECO2_DIR)/eco.odb $(ECO2_DIR)/$(ECO2_PREFIX)_used.txt \
	  --values $(foreach v,$(TIMING_SETTINGS) FILL_CELLS SPEF_SCALE_SLOW SPEF_SCALE_FAST,'$(v)=$($(v))') \
	  --outputs $(ECO2_DIR)/final.odb $(ECO2_DIR)/final.def $(ECO2_DIR)/final.v \
	  -- $(call pnr_stage,flow/eco2_finish.tcl,$(ECO2_DIR)/final.log)

$(ECO2_DIR)/gds.stamp: $(ECO2_DIR)/final.stamp FORCE
	@$(PYTHON) flow/stamp.py $@ --inputs flow/gds.py $(ECO2_DIR)/final.def $(GDS_FILES) \
	  --outputs $(ECO2_DIR)/final.gds \
	  -- $(PYTHON_EXE) flow/gds.py --def $(ECO2_DIR)/final.def --tech $(KLAYOUT_TECH) --map $(KLAYOUT_MAP) \
	  --lef $(TECH_LEF) $(LEF_FILES) --gds $(GDS_FILES) --top $(DESIGN) --output $(ECO2_DIR)/final.gds

.PHONY: eco2
eco2: $(ECO2_DIR)/gds.stamp $(ECO2_DIR)/picture.stamp

# Draw the changed area
$(ECO2_DIR)/picture.stamp: $(ECO2_DIR)/final.stamp FORCE
	@$(PYTHON) flow/stamp.py $@ --inputs flow/eco2_picture.tcl $(ECO2_DIR)/final.def $(ECO2_DIR)/$(ECO2_PREFIX)_used.txt \
	  --outputs $(ECO2_DIR)/eco_area.png \
	  -- env QT_QPA_PLATFORM=offscreen STAGE_INPUT_DEF=$(ECO2_DIR)/final.def ECO_USED=$(ECO2_DIR)/$(ECO2_PREFIX)_used.txt \
	  ECO_PICTURE=$(ECO2_DIR)/eco_area.png \
	  openroad -gui -threads $(NUM_CORES) -no_splash -log $(ECO2_DIR)/picture.log flow/eco2_picture.tcl

# Own checks of ECO 2's layout
.PHONY: check-floorplan-eco2 check-floorplan-eco2-unlisted eco2-exception-report eco2-scan-capture eco2-views \
  check-eco2-views eco2-layout-checks
check-floorplan-eco2: $(ECO2_DIR)/final.stamp
	$(PYTHON) scripts/check_floorplan_eco.py --used $(ECO2_DIR)/$(ECO2_PREFIX)_used.txt --def $(ECO2_DIR)/final.def \
	  --chains $(ECO2_CHAINS) --pin-plan $(V2_PIN_PLAN) --spare-prefix $(SPARE_PREFIX)

# The floorplan check must fail on a used spare that the list leaves out
check-floorplan-eco2-unlisted: $(ECO2_DIR)/final.stamp
	mkdir -p $(ECO2_DIR)/unlisted
	awk '!/^#/ && !done && $$2 == "or2" {done = 1; print "left out: " $$0 > "/dev/stderr"; next} {print}' \
	  $(ECO2_DIR)/$(ECO2_PREFIX)_used.txt > $(ECO2_DIR)/unlisted/used.txt
	@if $(PYTHON) scripts/check_floorplan_eco.py --used $(ECO2_DIR)/unlisted/used.txt --def $(ECO2_DIR)/final.def \
	  --chains $(ECO2_CHAINS) --pin-plan $(V2_PIN_PLAN) --spare-prefix $(SPARE_PREFIX) > $(ECO2_DIR)/unlisted/check.log; then \
	  echo "check-floorplan-eco2-unlisted: FAIL: the check passed with a used spare left off the list"; exit 1; fi
	@grep '^FAIL' $(ECO2_DIR)/unlisted/check.log
	@grep -q '^FAIL: every unused spare input tied in its cluster and output open' $(ECO2_DIR)/unlisted/check.log || \
	  { echo "check-floorplan-eco2-unlisted: FAIL: the check failed for another reason"; exit 1; }
	@echo "check-floorplan-eco2-unlisted: the check fails on the used spare left off the list, as it must"

# Exceptions with the change's constraints, its first stages held to the status crossing's class
ECO2_EXCEPTION_DIR = $(ECO2_DIR)/exceptions
eco2-exception-report: $(ECO2_DIR)/final.stamp
	mkdir -p $(ECO2_EXCEPTION_DIR)
	@failed=0; for mode in $(TIMING_MODES); do \
	  STAGE_INPUT_ODB=$(ECO2_DIR)/final.odb LIB_CORNERS=slow EXCEPTION_MODE=$$mode ECO_SDC=$(ECO2_SDC) \
	    ECO_USED=$(ECO2_DIR)/$(ECO2_PREFIX)_used.txt EXCEPTION_REPORT=$(ECO2_EXCEPTION_DIR)/exceptions_$$mode.tsv \
	    $(call pnr_stage,scripts/exception_report_eco.tcl,$(ECO2_EXCEPTION_DIR)/exceptions_$$mode.log) > /dev/null || failed=1; \
	  grep '^exception report' $(ECO2_EXCEPTION_DIR)/exceptions_$$mode.log; \
	  grep -q 'ECO 2: the BIST result into hclk' $(ECO2_EXCEPTION_DIR)/exceptions_$$mode.log || failed=1; \
	  grep -q ' 0 outside their class$$' $(ECO2_EXCEPTION_DIR)/exceptions_$$mode.log || failed=1; \
	done; \
	if [ $$failed = 1 ]; then echo "exception report: FAIL"; exit 1; fi

# Scan capture of the final netlist against the netlist that the change planned, on the same chains, and with
# planted faults. The capture scripts count the spare flops apart from the chains, so the copies that they read
# give the used spare flops a name outside the spare prefix.
ECO2_CAPTURE_DIR = $(ECO2_DIR)/scan_capture_netlists
.PHONY: eco2-capture-netlists
eco2-capture-netlists: $(ECO2_DIR)/final.stamp
	mkdir -p $(ECO2_CAPTURE_DIR)
	rename=$$(awk '$$2 == "flop" {printf "s/\\b%s\\b/$(ECO2_PREFIX)_used_%s/g;", $$1, $$1}' $(ECO2_DIR)/$(ECO2_PREFIX)_used.txt); \
	test -n "$$rename" && \
	sed -E "$$rename" $(ECO2_DIR)/final.v > $(ECO2_CAPTURE_DIR)/final.v && \
	sed -E "$$rename" $(ECO2_PLANNED) > $(ECO2_CAPTURE_DIR)/planned.v && \
	test $$(grep -c '$(ECO2_PREFIX)_used_$(SPARE_PREFIX)' $(ECO2_CAPTURE_DIR)/final.v) -eq $$(awk '$$2 == "flop"' $(ECO2_DIR)/$(ECO2_PREFIX)_used.txt | wc -l)

eco2-scan-capture: eco2-capture-netlists
	SCAN_CAPTURE_WORK=$(ECO2_DIR)/scan_capture_planned scripts/scan_capture.sh --reference $(ECO2_CAPTURE_DIR)/planned.v \
	  $(ECO2_CAPTURE_DIR)/final.v $(ECO2_CHAINS)

# Hand-off views: the abstract must equal release 2.0's, since the change is in metal only
ECO2_VIEW_DIR = $(ECO2_DIR)/views
eco2-views: $(ECO2_DIR)/gds.stamp
	$(MAKE) views LAYOUT_DIR=$(ECO2_DIR) VIEW_DIR=$(ECO2_VIEW_DIR) VIEW_CHAIN_DIR=$(ECO2_DIR) SYNTH_DIR=$(ECO2_SYNTH_DIR)
	cmp $(V2_VIEW_DIR)/$(DESIGN).lef $(ECO2_VIEW_DIR)/$(DESIGN).lef
	@echo "eco2 views: $(ECO2_VIEW_DIR)/$(DESIGN).lef equals $(V2_VIEW_DIR)/$(DESIGN).lef"

check-eco2-views:
	$(MAKE) check-views LAYOUT_DIR=$(ECO2_DIR) VIEW_DIR=$(ECO2_VIEW_DIR)

# Every own check of release 2.0, on ECO 2's layout, with its own chains
eco2-layout-checks: $(ECO2_DIR)/gds.stamp
	$(MAKE) slice-report SLICE_ODB=$(ECO2_DIR)/final.odb SLICE_LOG_DIR=$(ECO2_DIR)
	$(MAKE) clock-report LAYOUT_DIR=$(ECO2_DIR)
	$(MAKE) eco2-exception-report
	$(MAKE) check-tm2 LAYOUT_DIR=$(ECO2_DIR)
	SCAN_SHIFT_WORK=$(CURDIR)/$(ECO2_DIR)/scan_shift scripts/scan_shift.sh $(ECO2_DIR)/final.v $(ECO2_CHAINS)
	$(MAKE) eco2-scan-capture
	SCAN_CAPTURE_WORK=$(ECO2_DIR)/scan_capture scripts/scan_capture_faults.sh $(ECO2_CAPTURE_DIR)/final.v $(ECO2_CHAINS)
	$(MAKE) check-floorplan-eco2
	$(MAKE) check-floorplan-eco2-unlisted

# Every Liberty arc that moved by more than 10 ps from release 2.0's views; the integration notes include the table,
# which must be the one that the views give
ECO2_ARCS = $(ECO2_DIR)/liberty_arcs.rst
.PHONY: eco2-arcs eco2-doc-tables
eco2-arcs:
	$(PYTHON) scripts/liberty_arcs.py \
	  --corner slow $(V2_VIEW_DIR)/$(DESIGN)_slow.lib $(ECO2_VIEW_DIR)/$(DESIGN)_slow.lib \
	  --corner fast $(V2_VIEW_DIR)/$(DESIGN)_fast.lib $(ECO2_VIEW_DIR)/$(DESIGN)_fast.lib \
	  --title "Liberty arcs of release 2.1 that moved by more than 10 ps from release 2.0's" --output $(ECO2_ARCS)
	diff -q $(ECO2_ARCS) doc/liberty_arcs_eco2.rst

eco2-doc-tables:
	$(PYTHON) scripts/liberty_arcs.py \
	  --corner slow $(V2_VIEW_DIR)/$(DESIGN)_slow.lib $(ECO2_VIEW_DIR)/$(DESIGN)_slow.lib \
	  --corner fast $(V2_VIEW_DIR)/$(DESIGN)_fast.lib $(ECO2_VIEW_DIR)/$(DESIGN)_fast.lib \
	  --title "Liberty arcs of release 2.1 that moved by more than 10 ps from release 2.0's" --output doc/liberty_arcs_eco2.rst

# Delay of every wire that ECO 2 adds, against the spare pitch derivation
.PHONY: eco2-wires
eco2-wires: $(ECO2_DIR)/final.stamp
	for mode in bist shift; do \
	  STAGE_INPUT_ODB=$(ECO2_DIR)/final.odb ECO_MODE=$$mode ECO_SDC=$(ECO2_SDC) ECO_SPEF=$(ECO2_DIR)/final.slow.spef \
	    ECO_WIRES=$(ECO2_WIRES) ECO_WIRES_REPORT=$(ECO2_DIR)/$(ECO2_PREFIX)_wire_delays_$$mode.tsv \
	    $(call pnr_stage,scripts/eco_wires.tcl,$(ECO2_DIR)/eco_wires_$$mode.log) > /dev/null || exit 1; \
	  tail -1 $(ECO2_DIR)/eco_wires_$$mode.log; \
	done

# Spare reach of release 2.0: the loss of slack from release 1.0, and the endpoints that a detour to a spare fits
# (record 2026-12-26-spare-reach); about 10 minutes on 4 threads, with no change to either release
.PHONY: spare-reach
spare-reach: $(STAGE_DIR)/final.stamp $(V2_DIR)/final.stamp
	$(PYTHON) scripts/spare_reach.py --release 1.0=$(STAGE_DIR) --release 2.0=$(V2_DIR) --spares 2.0 \
	  --trace 'u_bins.u_bank2.u_macro/A_DIN[9]' 'g_lane[2].u_lane.prod_imag_q[27]$$_DFF_PP0_/D' \
	    'u_bins.u_bank3.rdata_q[5]$$_DFFE_PP0P_->u_bins.u_bank2.u_macro/A_DIN[9]' 'u_bins.u_bank0.u_macro/A_DIN[56]' \
	  --follow '2.0:_074714_' '2.0:_074715_' '2.0:rebuffer5748' '2.0:rebuffer5749' '2.0:fanout12069' \
	    '2.0:load_slew16777' '1.0:_061165_' '1.0:_061166_' '1.0:rebuffer5463' \
	  --add-cluster 250,646 250,1204 --drop-cluster spare_0_0 spare_1_0 spare_2_0
