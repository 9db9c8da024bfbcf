# Synthesis of release 3.0's patched copy of the RTL (or of a copy with some of its power levers, V3_SRC)

V3_SYNTH_DIR ?= $(V3_SRC)/synth
V3_SYNTH_NETLIST := $(V3_SYNTH_DIR)/baltrum_acq.v
$(V3_SYNTH_NETLIST): $(V3_SRC)/sources.stamp $(SDC_FILES) tools/synth.tcl
	$(SYNTH_TOOL) tools/synth.tcl LANES=$(LANES) RTL=$(V3_SRC)/rtl OUT=$(V3_SYNTH_DIR) THREADS=$(TOOL_THREADS)

.PHONY: v3-synth
v3-synth: $(V3_SYNTH_NETLIST)
