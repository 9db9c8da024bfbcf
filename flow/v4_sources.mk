# Release 4.0 sources
# Release 4.0's RTL and bench are copies of release 3.0's patched RTL and bench with the patches in speed/: the
# revision and bench patch first, then each change of the 130 MHz grade, one folder a change, in name order
# (speed/changes/NN_name/rtl.patch, and tb.patch where the change has one). A copy with only some changes is built
# in a folder of its own for the change-by-change measurement:
#   make v4-sources V4_SRC=build/v4_changes/none V4_CHANGES=

V4_SRC ?= build/v4/src
V4_CHANGES ?= $(sort $(wildcard speed/changes/*/rtl.patch speed/changes/*/tb.patch))
V4_BASE_PATCHES = speed/v4_rtl.patch speed/v4_tb.patch

.PHONY: v4-sources
v4-sources: $(V4_SRC)/sources.stamp
$(V4_SRC)/sources.stamp: build/v3/src/sources.stamp FORCE
	@mkdir -p $(V4_SRC)
	@$(PYTHON) flow/stamp.py $@ --inputs build/v3/src/sources.stamp $(V4_BASE_PATCHES) $(V4_CHANGES) \
	  --values 'V4_CHANGES=$(V4_CHANGES)' \
	  --outputs $(V4_SRC)/rtl/acq_regs.sv $(V4_SRC)/tb/baltrum_acq_tb.sv \
	  -- bash -c 'set -e; rm -rf $(V4_SRC)/rtl $(V4_SRC)/tb; cp -r build/v3/src/rtl build/v3/src/tb $(V4_SRC)/; \
	    for patch in $(V4_BASE_PATCHES) $(V4_CHANGES); do \
	      echo "v4-sources: $$patch"; patch -p1 --no-backup-if-mismatch -d $(V4_SRC) -i $(CURDIR)/$$patch; done'
