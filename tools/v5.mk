# Synthesis of release 5.0's patched copy of the RTL, with release 3.0's constraints (core_clk 8.695 ns)

V5_SYNTH_DIR ?= $(V5_SRC)/synth
V5_SYNTH_NETLIST := $(V5_SYNTH_DIR)/baltrum_acq.v
$(V5_SYNTH_NETLIST): $(V5_SRC)/sources.stamp $(SDC_FILES) tools/synth.tcl
	$(SYNTH_TOOL) tools/synth.tcl LANES=$(LANES) RTL=$(V5_SRC)/rtl OUT=$(V5_SYNTH_DIR) THREADS=$(TOOL_THREADS)

.PHONY: v5-synth
v5-synth: $(V5_SYNTH_NETLIST)
