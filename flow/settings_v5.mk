# Layout settings of release 5.0
# Release 5.0 is laid out by release 3.0's stages and settings in an outline of its own. The settings below take the
# place of release 3.0's in release 5.0's stages only (V5_ENV); no stage of an earlier release reads them.

V5_DIR ?= build/v5
V5_NETLIST ?= $(V5_SYNTH_NETLIST)

# Outline of the first measurement
# At most 3,070,500 um2 of die near 1.6:1, with release 3.0's ring margins (20.16 um west and east, 22.68 um south
# and north): a core of 4,552 sites by 353 rows, 2,184.96 x 1,334.34 um, and a die of 2,225.28 x 1,379.70 um
# (3,070,219 um2, 1.613:1). The row count is odd because the grid joins the west ring's VDD only through the stack
# of the rail on the core's north edge (grid.tcl keeps no stack west of the column inside the core), and with an
# even count that rail is VSS and the ring's VDD side is cut off (PSM-0069 at 354 rows); the rail also needs rows
# above u_bank0 that survive the macro halo (12.8 um of rows there were too few, 18.9 um enough). The column of five
# banks and two facing-pair gaps is 964.26 um, so release 3.0's channels of 140, 200 and 110 um are cut in proportion
# to 106, 151 and 83 um, which leaves 18.9 um of rows above the column and 15.1 um below, as release 3.0 has 30.
# The specification's section Release 5.0 derives the released outline from this measurement.
V5_DIE_AREA ?= 0 0 2225.28 1379.70
V5_CORE_AREA ?= 20.16 22.68 2205.12 1357.02
V5_CHANNEL_A ?= 106
V5_CHANNEL_B ?= 151
V5_CHANNEL_C ?= 83

# The settings that release 5.0's stages take in place of the common ones
V5_ENV = DIE_AREA="$(V5_DIE_AREA)" CORE_AREA="$(V5_CORE_AREA)" MACRO_CHANNEL_A=$(V5_CHANNEL_A) \
  MACRO_CHANNEL_B=$(V5_CHANNEL_B) MACRO_CHANNEL_C=$(V5_CHANNEL_C)
