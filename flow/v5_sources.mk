# Release 5.0 sources
# Release 5.0's RTL and bench are copies of release 3.0's patched RTL and bench with the revision patch
# (area/v5_rtl.patch, ID[15:8] = 0x05), release 4.1's mends and their tests (mend/rtl.patch, mend/tb.patch), then
# each change that a measured path or congestion calls for, one folder a change, in name order
# (area/changes/NN_name/rtl.patch). The bench is release 3.0's; it takes the expected revision from the define
# ID_REVISION, which design_v5.json and the bench targets set to 5.

V5_SRC ?= build/v5/src
V5_CHANGES ?= $(sort $(wildcard area/changes/*/rtl.patch area/changes/*/tb.patch))
V5_BASE_PATCHES = area/v5_rtl.patch mend/rtl.patch mend/tb.patch

.PHONY: v5-sources
v5-sources: $(V5_SRC)/sources.stamp
$(V5_SRC)/sources.stamp: build/v3/src/sources.stamp FORCE
	@mkdir -p $(V5_SRC)
	@$(PYTHON) flow/stamp.py $@ --inputs build/v3/src/sources.stamp $(V5_BASE_PATCHES) $(V5_CHANGES) \
	  --values 'V5_CHANGES=$(V5_CHANGES)' \
	  --outputs $(V5_SRC)/rtl/acq_regs.sv $(V5_SRC)/tb/baltrum_acq_tb.sv \
	  -- bash -c 'set -e; rm -rf $(V5_SRC)/rtl $(V5_SRC)/tb; cp -r build/v3/src/rtl build/v3/src/tb $(V5_SRC)/; \
	    for patch in $(V5_BASE_PATCHES) $(V5_CHANGES); do \
	      echo "v5-sources: $$patch"; patch -p1 --no-backup-if-mismatch -d $(V5_SRC) -i $(CURDIR)/$$patch; done'
