# Tools of the flow and their rules

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

TOOL_THREADS ?= 4
LANES ?= 5
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/baltrum_acq.v
RTL_FILES := $(sort $(wildcard rtl/*.sv))
SDC_FILES := $(wildcard constraints/*.sdc)

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist,\
        $(KIT_LIBS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# Synthesize at the slow corner
$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
	$(SYNTH_TOOL) tools/synth.tcl LANES=$(LANES) OUT=$(SYNTH_DIR) THREADS=$(TOOL_THREADS)

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Prove a netlist equal to the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the resolved folder with the
# inputs one level below. Unknown values that the reference holds (its findings) may take any value in the netlist.
# EQUIV_SCAN=1 compares a netlist with scan chains in functional mode: scan_en is held low
# and scan_out is taken off the reference and off a copy of the netlist.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_DIR ?= $(SYNTH_DIR)/eqcheck
EQUIV_SCAN ?= 0
EQUIV_BUDGET ?= 3600
# The reference RTL: release 1.0's, or a patched copy
EQUIV_RTL_DIR ?= rtl

.PHONY: equivalence
equivalence: $(EQUIV_NETLIST)
	set -e; \
	work=$$(realpath -m $(EQUIV_DIR)); \
	echo "eqcheck: $(EQUIV_NETLIST) against the RTL in $(EQUIV_RTL_DIR), in $$work"; \
	rm -rf $$work; \
	mkdir -p $$work/in; \
	cp $(SLOW_LIBS) $$work/in/; \
	cp -r $(EQUIV_STAGES) $$work/in/stages; \
	if [ "$(EQUIV_SCAN)" = 1 ]; then \
	    remove="--remove-port scan_out"; \
	    constants="constants: {scan_en: 0}"; \
	    perl -0777 -pe 's/(module baltrum_acq\s*\([^;]*?)(?:\bscan_out\s*,\s*|,\s*scan_out\s*(?=\)))/$$1/; s/^(\s*)output\s+(\[8:0\]\s*)?scan_out;/$$1wire $$2scan_out;/m' \
	        $(EQUIV_NETLIST) > $$work/in/baltrum_acq.v; \
	else \
	    remove=""; \
	    constants=""; \
	    cp $(EQUIV_NETLIST) $$work/in/baltrum_acq.v; \
	fi; \
	lanes=$$(sed -n 's/^LANES=//p' $(SYNTH_DIR)/parameters.txt); \
	echo "eqcheck: reference at LANES=$$lanes"; \
	$(SYNTH_TOOL) ref --top baltrum_acq -G LANES=$$lanes $(addprefix --lib ,$(SLOW_LIBS)) $$remove \
	    --findings $$work/in/findings.txt -o $$work/in/reference.v $(sort $(wildcard $(EQUIV_RTL_DIR)/*.sv)); \
	golden_x=free; \
	if grep -Eq '^(x|undriven|full_case|parallel_case) ' $$work/in/findings.txt; then \
	    golden_x=dont_care; \
	    echo "eqcheck: the reference holds unknown values, so golden_x is dont_care"; \
	fi; \
	libs=$$(cd $$work && ls in/*.lib | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g'); \
	sed -e "s|@LIBERTY@|$$libs|" -e "s|@CONSTANTS@|$$constants|" -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@THREADS@|$(TOOL_THREADS)|" \
	    -e "s|@BUDGET@|$(EQUIV_BUDGET)|" -e "/^$$/d" tools/eqcheck/job.yaml.in > $$work/job.yaml; \
	cd $$work; \
	$(EQUIV_TOOL) --config job.yaml

# Synthesize the ECO's patched copy of the RTL as its equivalence reference
ECO_SYNTH_DIR ?= build/eco/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/baltrum_acq.v
$(ECO_SYNTH_NETLIST): build/eco/sources.stamp $(SDC_FILES) tools/synth.tcl
	$(SYNTH_TOOL) tools/synth.tcl LANES=$(LANES) RTL=build/eco/rtl OUT=$(ECO_SYNTH_DIR) THREADS=$(TOOL_THREADS)

# Synthesize ECO 2's patched copy of the RTL as its equivalence reference
ECO2_SYNTH_DIR ?= build/eco2/synth
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/baltrum_acq.v
$(ECO2_SYNTH_NETLIST): build/eco2/sources.stamp $(SDC_FILES) tools/synth.tcl
	$(SYNTH_TOOL) tools/synth.tcl LANES=$(LANES) RTL=build/eco2/rtl OUT=$(ECO2_SYNTH_DIR) THREADS=$(TOOL_THREADS)
