# Release 4.1: release 4.0 with the mends in mend/, laid out anew by release 4.0's stages and settings
# Release 4.1's RTL and bench are release 4.0's with three more patches, applied as release 4.0's changes: the mends
# (mend/rtl.patch), the revision (mend/v41_rtl.patch, ID[15:8] = 0x04) and the bench's tests of the mends
# (mend/tb.patch). Every target runs release 4.0's target of the same name in build/v41, so release 4.1 takes
# release 4.0's synthesis, constraints, floorplan, pin plan, grid, stages, settings and own checks unchanged.

V41_DIR = build/v41
V41_SRC = $(V41_DIR)/src
V41_PATCHES = mend/rtl.patch mend/v41_rtl.patch $(wildcard mend/tb.patch)
V41_MAKE = $(MAKE) V4_DIR=$(V41_DIR) V4_SRC=$(V41_SRC) V4_CHANGES='$(V41_PATCHES)' V3_EXTRA_SDC=$(V41_BIST_SDC) \
  V4_CAPTURE_FAULTS='$(V41_CAPTURE_FAULTS)' SCAN_FIRST_STAGE_PATTERN='$(V41_FIRST_STAGE_PATTERN)'

# A synchronizer's first stage is kept off the end of a chain, where it would drive a scan output. The common
# setting loses its closing $ to make and starts with a brace, so it matches no name. This one takes the suffix that
# synthesis gives a register's name, and writes $ as \x24 and the end as \Z, since make expands the settings twice.
V41_FIRST_STAGE_PATTERN = \.stage1(\[[0-9]+\])?(\x24_[A-Za-z0-9_]+)?\Z

# Scan capture must also see a register group gate's functional enable stuck at 0, which it can since the group
# gates take scan_en
V41_CAPTURE_FAULTS = sorter_entry0_gate_enable --pin u_sorter.g_entry[0].u_cg_entry.u_cell/GATE --stuck 0

# The BIST result's first stages are found through inverters as well as buffers, since release 4.1's netlist puts an
# inverter pair on bist_fail's wire
V41_BIST_SDC = constraints/v41/bist_result.sdc

.PHONY: v41-sources v41-synth v41-place v41-cts v41-global-route v41-route ci-flow-v41 check-floorplan-v41-faults \
  equivalence-placed-v41 v41-layout-checks v41-views check-v41-views v41-xcheck bist-status-v41 v41-spare-reach \
  v41-macro-reads v41-sync-mtbf v41-path-classes v41-pin-table v41-spare-report

v41-sources v41-synth v41-place v41-cts v41-global-route v41-route ci-flow-v41 check-floorplan-v41-faults \
equivalence-placed-v41 v41-layout-checks v41-views check-v41-views v41-xcheck v41-spare-reach v41-macro-reads \
v41-sync-mtbf v41-path-classes v41-pin-table v41-spare-report:
	$(V41_MAKE) $(subst v41,v4,$@) V4_REACH_RELEASES=4.1=$(V41_DIR) V4_REACH_SPARES=4.1

# The bist_status runs with the random first-stage model on release 4.1's RTL, synthesized and final netlists
bist-status-v41:
	$(V41_MAKE) v4-sources v4-synth v4-route
	$(MAKE) bist-status-rtl BIST_STATUS_RTL=$(V41_SRC)/rtl ID_REVISION=4 BIST_STATUS_PERIOD=7.692
	$(MAKE) bist-status-gates NETLIST=$(V41_SRC)/synth/baltrum_acq.v ID_REVISION=4 BIST_STATUS_PERIOD=7.692
	$(MAKE) bist-status-gates NETLIST=$(V41_DIR)/final.v ID_REVISION=4 BIST_STATUS_PERIOD=7.692

# Every Liberty arc that moved by more than 10 ps from release 4.0's views, against the integration notes' table
V41_ARCS = $(V41_DIR)/liberty_arcs.rst
V41_ARCS_TITLE = Liberty arcs of release 4.1 that moved by more than 10 ps from release 4.0's
V41_ARCS_COMMAND = $(PYTHON) scripts/liberty_arcs.py \
  --corner slow build/v4/views/$(DESIGN)_slow.lib $(V41_DIR)/views/$(DESIGN)_slow.lib \
  --corner fast build/v4/views/$(DESIGN)_fast.lib $(V41_DIR)/views/$(DESIGN)_fast.lib \
  --title "$(V41_ARCS_TITLE)" --list-new-arcs

.PHONY: v41-arcs v41-abstract-report v41-doc-tables
v41-arcs:
	$(V41_ARCS_COMMAND) --output $(V41_ARCS)
	diff -q $(V41_ARCS) doc/liberty_arcs_v41.rst

# The abstract's antenna figures against release 4.0's, pin by pin, with the cells on each port net; the committed
# copy is doc/abstract_antenna_v41.rst
V41_ABSTRACT_DIR = $(V41_DIR)/abstract
v41-abstract-report:
	mkdir -p $(V41_ABSTRACT_DIR)
	$(PYTHON) scripts/abstract_compare.py build/v4/views/$(DESIGN).lef $(V41_DIR)/views/$(DESIGN).lef \
	  --def-old build/v4/final.def --def-new $(V41_DIR)/final.def --old-name "release 4.0" --new-name "release 4.1" \
	  --source "Inputs: the abstracts of make v4-views and make v41-views and the final DEFs, sha256 $$(sha256sum build/v4/final.def | cut -c1-8)... and $$(sha256sum $(V41_DIR)/final.def | cut -c1-8)...." \
	  --rst $(V41_ABSTRACT_DIR)/abstract_antenna.rst > $(V41_ABSTRACT_DIR)/abstract_antenna.log || true
	head -1 $(V41_ABSTRACT_DIR)/abstract_antenna.log
	test -s $(V41_ABSTRACT_DIR)/abstract_antenna.rst

v41-doc-tables:
	$(V41_ARCS_COMMAND) --output doc/liberty_arcs_v41.rst
	cp $(V41_ABSTRACT_DIR)/abstract_antenna.rst doc/abstract_antenna_v41.rst

# Least setup slack of each port group at the slow corner, in func and in bist, for the integration notes
.PHONY: v41-port-slack
v41-port-slack:
	@for mode in func bist; do \
	  $(V4_ENV) V3_EXTRA_SDC=$(V41_BIST_SDC) STAGE_DIR=$(V41_DIR) PORT_SLACK_MODE=$$mode \
	    PORT_SLACK_REPORT=$(V41_DIR)/port_slack_$$mode.txt \
	    openroad -threads $(NUM_CORES) -no_splash -exit -log $(V41_DIR)/port_slack_$$mode.log scripts/port_slack.tcl \
	    > /dev/null || exit 1; \
	  tail -1 $(V41_DIR)/port_slack_$$mode.log; cat $(V41_DIR)/port_slack_$$mode.txt; \
	done
