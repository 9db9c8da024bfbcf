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
