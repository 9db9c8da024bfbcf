# Energy of release 4.0

# Release 4.0's final layout at 130 MHz, with sign-off's typical parasitics
ENERGY_V4 = POWER_NETLIST=$(V4_DIR)/final.v POWER_DEF=$(V4_DIR)/final.def \
  POWER_SDC="constraints/v4/func.sdc eco/eco2.sdc" POWER_OUT=build/power/v4 \
  POWER_SPEF=build/signoff/$(DESIGN)_v4/parasitics/typ_1p20V_25C.spef POWER_CORE_PERIOD=7.692
ENERGY_V3_PHASES ?= build/power/v3/phases.json

.PHONY: energy-activity-v4 energy-v4
energy-activity-v4:
	$(MAKE) -j 4 phase-activity $(ENERGY_V4)

# Report release 4.0 beside release 3.0, whose figures come from make energy. The report has no bar and fails only
# on a figure that is missing or unreadable.
energy-v4: energy-activity-v4
	$(MAKE) phase-power $(ENERGY_V4)
	python3 scripts/energy_report.py --release 3.0=$(ENERGY_V3_PHASES) --release 4.0=build/power/v4/phases.json \
	  --output build/power/v4/energy_report.txt

# Search and idle of release 4.0 beside release 3.0, down to the clock tree: the ungated trunk of each clock and the
# buffers behind each clock gate of both final layouts, with the phase power runs of make energy and make energy-v4.
# The table in the release 4.0 documents is this report; the target fails when the report differs from it.
POWER_COMPARE_V4 = build/power/v4/search_idle.rst
build/%/clock_trunk.txt: build/%/final.stamp scripts/clock_trunk.tcl
	TRUNK_ODB=build/$*/final.odb TRUNK_OUT=$@ $(call pnr_stage,scripts/clock_trunk.tcl,$@.log) > /dev/null
	tail -1 $@.log

.PHONY: power-compare-v4
power-compare-v4: $(V3_DIR)/clock_trunk.txt $(V4_DIR)/clock_trunk.txt
	python3 scripts/power_compare.py --base build/power/v3 --new build/power/v4 \
	  --base-map $(V3_DIR)/clock_trunk.txt.map --new-map $(V4_DIR)/clock_trunk.txt.map --names 3.0,4.0 \
	  --phases search,idle --out $(POWER_COMPARE_V4)
	diff -q $(POWER_COMPARE_V4) doc/power_v4_search_idle.rst
