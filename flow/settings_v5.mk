# Layout settings of release 5.0
# Release 5.0 is laid out by release 3.0's stages and settings in an outline of its own. The settings below take the
# place of release 3.0's in release 5.0's stages only (V5_ENV); no stage of an earlier release reads them.

V5_DIR ?= build/v5
V5_NETLIST ?= $(V5_SYNTH_NETLIST)

# Outline of the first measurement
# At most 3,070,500 um2 of die at 1.6:1, with release 3.0's ring margins (20.16 um west and east, 22.68 um south
# and north): a core of 4,533 sites by 354 rows, 2,175.84 x 1,338.12 um, and a die of 2,216.16 x 1,383.48 um
# (3,066,021 um2, 1.602:1). The column of five banks and two facing-pair gaps is 964.26 um, so release 3.0's
# channels of 140, 200 and 110 um are cut in proportion to 115, 165 and 90 um (whole rows), which leaves one row.
# The specification's section Release 5.0 derives the released outline from this measurement.
V5_DIE_AREA ?= 0 0 2216.16 1383.48
V5_CORE_AREA ?= 20.16 22.68 2196.00 1360.80
V5_CHANNEL_A ?= 115
V5_CHANNEL_B ?= 165
V5_CHANNEL_C ?= 90

# The settings that release 5.0's stages take in place of the common ones
V5_ENV = DIE_AREA="$(V5_DIE_AREA)" CORE_AREA="$(V5_CORE_AREA)" MACRO_CHANNEL_A=$(V5_CHANNEL_A) \
  MACRO_CHANNEL_B=$(V5_CHANNEL_B) MACRO_CHANNEL_C=$(V5_CHANNEL_C)
