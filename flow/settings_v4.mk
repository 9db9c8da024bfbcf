# Layout settings of release 4.0
# Release 4.0 is laid out by release 3.0's stages and settings with the 130 MHz constraints (constraints/v4). The
# settings below take the place of release 3.0's in release 4.0's stages only (V4_ENV); no stage of an earlier release
# reads them.

# Netlist and folder
V4_DIR ?= build/v4
V4_NETLIST ?= $(V4_SYNTH_NETLIST)

# Constraints
V4_SDC_DIR = constraints/v4
V4_FLOW_SDC = constraints/v4/func.sdc

# Rows between close straps
# Where two TopMetal1 straps stand closer than STRAP_PAIR_GAP (um), the rows between them and STRAP_PAIR_MARGIN on
# either side take cells to STRAP_PAIR_DENSITY percent, since the straps' via stacks leave that gcell column a third
# of its vertical tracks (record of release 4.0's layout).
export STRAP_PAIR_GAP = 10
export STRAP_PAIR_MARGIN = 4
export STRAP_PAIR_DENSITY = 40

# Global route
# The 130 MHz repair adds about 1.5% of wire over release 3.0's, and two vertical gcells east of the lanes stayed
# one and two tracks over at release 3.0's Metal2 cut of 0.5 (record of release 4.0's layout). A cut of 0.45 gives
# Metal2 back one track in twenty and still leaves more than half of it to pin access.
V4_GRT_ADJUST_METAL2 ?= 0.45

# Repair on the routed design
# Release 4.0 has no setup margin goal. The repair's margin covers the 0.12 ns by which its own parasitics read
# optimistic against sign-off's extraction, and 0.08 ns in hand.
V4_ECO_SETUP_MARGIN ?= 0.2

# Clock tree
V4_CTS_CLUSTER_DIAMETER ?= $(V3_CTS_CLUSTER_DIAMETER)

# Floorplan check
V4_SPARE_RULES = flow/spare_rules_v4.txt

# The settings that release 4.0's stages take in place of the common ones
V4_ENV = SDC_DIR=$(V4_SDC_DIR) FLOW_SDC=$(V4_FLOW_SDC) V3_ECO_SETUP_MARGIN=$(V4_ECO_SETUP_MARGIN) \
  V3_CTS_CLUSTER_DIAMETER=$(V4_CTS_CLUSTER_DIAMETER) V3_GRT_ADJUST_METAL2=$(V4_GRT_ADJUST_METAL2)
