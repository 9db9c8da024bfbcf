# Release 3.0 sources
# Release 3.0's RTL and bench are copies of ECO 2's patched RTL and bench (release 2.1's function) with the patches
# in power/: the revision and bench patch first, then one patch for each power lever, in name order. A copy with
# only some levers is built in a folder of its own for the lever-by-lever measurement:
#   make v3-sources V3_SRC=build/v3_levers/clock_groups V3_LEVERS=power/levers/01_clock_groups.patch

V3_SRC ?= build/v3/src
V3_LEVERS ?= $(sort $(wildcard power/levers/*.patch))
V3_BASE_PATCHES = $(wildcard power/v3_rtl.patch power/v3_tb.patch)

.PHONY: v3-sources
v3-sources: $(V3_SRC)/sources.stamp
$(V3_SRC)/sources.stamp: build/eco2/sources.stamp FORCE
	@mkdir -p $(V3_SRC)
	@$(PYTHON) flow/stamp.py $@ --inputs eco/eco1_rtl.patch eco/eco1_tb.patch eco/eco2_rtl.patch eco/eco2_tb.patch \
	  $(V3_BASE_PATCHES) $(V3_LEVERS) $(RTL_FILES) $(sort $(wildcard tb/*.sv)) \
	  --values 'V3_LEVERS=$(V3_LEVERS)' \
	  --outputs $(V3_SRC)/rtl/acq_regs.sv $(V3_SRC)/tb/baltrum_acq_tb.sv \
	  -- bash -c 'set -e; rm -rf $(V3_SRC)/rtl $(V3_SRC)/tb; cp -r build/eco2/rtl build/eco2/tb $(V3_SRC)/; \
	    for patch in $(V3_BASE_PATCHES) $(V3_LEVERS); do \
	      echo "v3-sources: $$patch"; patch -p1 --no-backup-if-mismatch -d $(V3_SRC) -i $(CURDIR)/$$patch; done'
