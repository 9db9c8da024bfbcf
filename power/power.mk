# Phase power of a layout

POWER_NETLIST ?= build/v2/final.v
POWER_DEF ?= build/v2/final.def
# The timer reads a DEF; give POWER_ODB instead only for a database that OpenROAD itself wrote.
POWER_ODB ?=
POWER_SPEF ?= build/signoff/baltrum_acq_v2/parasitics/typ_1p20V_25C.spef
POWER_SDC ?= constraints/func.sdc
POWER_OUT ?= build/power/v2
POWER_BENCH ?= $(POWER_OUT)/bench
POWER_JOBS ?= 4
# The bench of sign-off's workload run is built only for the calibration
POWER_BENCHES ?= phase
POWER_SIM_THREADS ?= 2
# The sweep's length in cycles, as the bench run workload measures it (NSSS latency)
POWER_SWEEP_CYCLES ?= 333477
# core_clk period in ns, which the bench runs and the acquisition's cycle counts are timed at
POWER_CORE_PERIOD ?= 8.695
power_core_period = $(or $(shell awk -v period='$(POWER_CORE_PERIOD)' \
    'BEGIN { if (period ~ /^[0-9]+(\.[0-9]+)?$$/ && period > 0) print period }'), \
    $(error POWER_CORE_PERIOD must be a period in ns, not "$(POWER_CORE_PERIOD)"))
POWER_PHASES := search capture sweep idle
POWER_PARTS := scan dft

# Typical libraries, as sign-off reads them
POWER_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
    $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
    $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib

# The timer is OpenROAD's, as in sign-off. The layout tool gives about 6 mW less register internal power on the
# same activity (phase power guide, section Calibration).
POWER_STA ?= openroad -no_splash -no_init -threads 1 -exit

# Window of each phase: start and length in ns
# The capture's window runs from its command to candidate 1's last sample, so its length is found by the bench.
POWER_WINDOW_search := 500000 1050000
POWER_WINDOW_capture := 100000 0
POWER_WINDOW_sweep := 600000 1050000
POWER_WINDOW_idle := 20000 1050000
POWER_WINDOW_workload := 0 0

# The scan's and the DFT's windows must fall inside parts of a fixed number of cycles, so they are set at 8.695 ns
# and scaled with the period.
power_scaled_window = $(shell awk -v period=$(power_core_period) \
    'BEGIN { printf "%.0f %.0f", $(1) * period / 8.695, $(2) * period / 8.695 }')
POWER_WINDOW_scan = $(call power_scaled_window,188000,16000)
POWER_WINDOW_dft = $(call power_scaled_window,140000,100000)

.PHONY: phase-power phase-power-tables phase-activity energy-check energy-check-fails power-calibration

phase-power:
	$(MAKE) -j $(POWER_JOBS) phase-power-tables

phase-power-tables: $(POWER_OUT)/phases.txt

# The simulations alone, which need no parasitics
phase-activity: $(foreach phase,$(POWER_PHASES) $(POWER_PARTS),$(POWER_OUT)/$(phase)/nets.tsv)

$(POWER_OUT)/phases.txt: $(foreach phase,$(POWER_PHASES) $(POWER_PARTS),$(POWER_OUT)/$(phase)/table.json) \
        scripts/phase_power.py
	python3 scripts/phase_power.py summary --dir $(POWER_OUT) --netlist $(POWER_NETLIST) \
	    --core-period $(power_core_period) --sweep-cycles $(POWER_SWEEP_CYCLES) --parts $(POWER_PARTS)

.PRECIOUS: $(POWER_OUT)/%/sim.log $(POWER_OUT)/%/nets.tsv $(POWER_OUT)/%/instances.tsv

power_scope = $(if $(filter workload,$(1)),workload_trace/tb/dut,phase_tb/dut)

$(POWER_OUT)/%/table.json: $(POWER_OUT)/%/instances.tsv scripts/phase_power.py
	python3 scripts/phase_power.py phase --phase $* --dir $(POWER_OUT)/$* --scope $(call power_scope,$*) \
	    --connections $(POWER_OUT)/$*/connections.tsv

# Run the timer on the window's activity
$(POWER_OUT)/%/instances.tsv: $(POWER_OUT)/%/nets.tsv scripts/phase_power.tcl $(POWER_SDC) $(POWER_SPEF) \
        $(if $(POWER_ODB),$(POWER_ODB),$(POWER_DEF))
	@echo "phase power: $* on $(POWER_SPEF)"
	POWER_LIBS="$(POWER_LIBS)" POWER_DEF=$(POWER_DEF) POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) \
	    POWER_SDC="$(POWER_SDC)" POWER_NET_ACTIVITY=$< POWER_OUT=$(POWER_OUT)/$* \
	    POWER_CONNECTIONS=$(POWER_OUT)/$*/connections.tsv \
	    $(POWER_STA) scripts/phase_power.tcl > $(POWER_OUT)/$*/power.log 2>&1 || { tail -20 $(POWER_OUT)/$*/power.log; exit 1; }
	@grep -q "^phase_power: done" $(POWER_OUT)/$*/power.log || { tail -20 $(POWER_OUT)/$*/power.log; exit 1; }
	@grep "^phase_power:" $(POWER_OUT)/$*/power.log

$(POWER_OUT)/%/nets.tsv: $(POWER_OUT)/%/sim.log scripts/phase_power.py
	python3 scripts/phase_power.py activity --dir $(POWER_OUT)/$* --scope $(call power_scope,$*)

# Simulate the phase and record its activity
$(POWER_OUT)/%/sim.log: $(POWER_BENCH)/engine
	@mkdir -p $(POWER_OUT)/$*
	PHASE_SIM_THREADS=$(POWER_SIM_THREADS) tools/phase_sim_run.sh run $(POWER_BENCH) $(POWER_OUT)/$* $* \
	    $(POWER_WINDOW_$*) +core_period_ns=$(power_core_period) \
	    > $(POWER_OUT)/$*/sim.run.log 2>&1 || { tail -20 $(POWER_OUT)/$*/sim.run.log; exit 1; }
	@grep -Eq "^(PHASE PASS $*|BENCH PASS)$$" $(POWER_OUT)/$*/sim.run.log || { tail -20 $(POWER_OUT)/$*/sim.run.log; exit 1; }
	@grep -q "(DURATION" $(POWER_OUT)/$*/activity.saif || { echo "phase power: no activity for $*"; exit 1; }
	mv $(POWER_OUT)/$*/sim.run.log $@

# Build the benches on the netlist once for all phases
$(POWER_BENCH)/engine: $(POWER_NETLIST) power/phase_tb.sv power/workload_trace.sv power/sg13g2_slgcp_1.v \
        tools/phase_sim_run.sh
	@mkdir -p $(POWER_BENCH)
	PHASE_SIM_THREADS=4 PHASE_SIM_BENCHES="$(POWER_BENCHES)" tools/phase_sim_run.sh build $(POWER_NETLIST) $(POWER_BENCH) \
	    > $(POWER_BENCH)/build.log 2>&1 \
	    || { tail -20 $(POWER_BENCH)/build.log; exit 1; }

# Compare the reference acquisition's energy of two releases
POWER_BASE ?= build/power/v2
POWER_NEW ?= build/power/v3
ENERGY_TARGET ?= 10

energy-check:
	python3 scripts/energy_check.py --base $(POWER_BASE)/phases.json --new $(POWER_NEW)/phases.json \
	    --target $(ENERGY_TARGET)

# The check must fail on a release weighed against itself.
energy-check-fails:
	@python3 scripts/energy_check.py --base $(POWER_BASE)/phases.json --new $(POWER_BASE)/phases.json \
	    --target $(ENERGY_TARGET); status=$$?; \
	if [ $$status -eq 1 ]; then echo "energy-check-fails: failed as it must (exit 1)"; \
	else echo "energy-check-fails: expected exit 1, got $$status"; exit 1; fi

# Calibration against sign-off's power figures
POWER_CALIBRATION ?= build/power/calibration
SIGNOFF_V2 := build/signoff/baltrum_acq_v2

# The workload is sign-off's bench run on release 2.0's final netlist, recorded over the whole run.
power-calibration: $(POWER_CALIBRATION)/crosscheck/power.txt $(POWER_CALIBRATION)/crosscheck_pnr/power.txt
	$(MAKE) POWER_OUT=$(POWER_CALIBRATION) POWER_BENCH=build/power/calibration/bench POWER_BENCHES="phase workload" \
	    POWER_NETLIST=build/v2/final.v \
	    POWER_DEF=build/v2/final.def \
	    POWER_SPEF=$(SIGNOFF_V2)/parasitics/typ_1p20V_25C.spef POWER_SDC=constraints/func.sdc \
	    POWER_SIM_THREADS=4 $(POWER_CALIBRATION)/workload/table.json
	$(MAKE) $(POWER_CALIBRATION)/signoff_sweep.json
	python3 scripts/phase_power.py calibration --dir $(POWER_CALIBRATION) --report $(SIGNOFF_V2)/report.json

# Feed sign-off's own pin activity to this timer step, in OpenROAD and in the layout tool
$(POWER_CALIBRATION)/signoff_pins.tsv: $(SIGNOFF_V2)/activity/activity.tcl scripts/phase_power.py
	@mkdir -p $(POWER_CALIBRATION)
	python3 scripts/phase_power.py signoff-activity --activity $< \
	    --report $(SIGNOFF_V2)/report.json --out $@

$(POWER_CALIBRATION)/crosscheck/power.txt: $(POWER_CALIBRATION)/signoff_pins.tsv scripts/phase_power.tcl
	@mkdir -p $(dir $@)
	POWER_LIBS="$(POWER_LIBS)" POWER_DEF=build/v2/final.def POWER_SPEF=$(SIGNOFF_V2)/parasitics/typ_1p20V_25C.spef \
	    POWER_SDC=constraints/func.sdc POWER_PIN_ACTIVITY=$< POWER_OUT=$(dir $@) \
	    $(POWER_STA) scripts/phase_power.tcl > $(dir $@)power.log 2>&1 || { tail -20 $(dir $@)power.log; exit 1; }
	@grep -q "^phase_power: done" $(dir $@)power.log || { tail -20 $(dir $@)power.log; exit 1; }

$(POWER_CALIBRATION)/crosscheck_pnr/power.txt: $(POWER_CALIBRATION)/signoff_pins.tsv scripts/phase_power.tcl
	@mkdir -p $(dir $@)
	POWER_LIBS="$(POWER_LIBS)" POWER_DEF=build/v2/final.def POWER_SPEF=$(SIGNOFF_V2)/parasitics/typ_1p20V_25C.spef \
	    POWER_SDC=constraints/func.sdc POWER_PIN_ACTIVITY=$< POWER_OUT=$(dir $@) \
	    $(PNR) scripts/phase_power.tcl > $(dir $@)power.log 2>&1 || { tail -20 $(dir $@)power.log; exit 1; }
	@grep -q "^phase_power: done" $(dir $@)power.log || { tail -20 $(dir $@)power.log; exit 1; }

# Sign-off's own table of the workload, by unit and class
$(POWER_CALIBRATION)/signoff_sweep.json: $(SIGNOFF_V2)/power/instances.tsv $(POWER_CALIBRATION)/workload/table.json
	python3 scripts/phase_power.py signoff-table --instances $< --groups $(SIGNOFF_V2)/power/clocks.log \
	    --connections $(POWER_CALIBRATION)/workload/connections.tsv --out $@
