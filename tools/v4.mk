# Synthesis of release 4.0's patched copy of the RTL (or of a copy with some of its changes, V4_SRC), with the
# 130 MHz constraints

V4_SDC_FILES := $(wildcard constraints/v4/*.sdc) constraints/common.sdc
V4_SYNTH_DIR ?= $(V4_SRC)/synth
V4_SYNTH_NETLIST := $(V4_SYNTH_DIR)/baltrum_acq.v
$(V4_SYNTH_NETLIST): $(V4_SRC)/sources.stamp $(V4_SDC_FILES) tools/synth.tcl
	$(SYNTH_TOOL) tools/synth.tcl LANES=$(LANES) RTL=$(V4_SRC)/rtl OUT=$(V4_SYNTH_DIR) THREADS=$(TOOL_THREADS) \
	  SDC=constraints/v4/func.sdc

.PHONY: v4-synth
v4-synth: $(V4_SYNTH_NETLIST)
