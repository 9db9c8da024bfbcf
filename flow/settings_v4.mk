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

# Repair on the routed design
V4_ECO_SETUP_MARGIN ?= $(V3_ECO_SETUP_MARGIN)

# Clock tree
V4_CTS_CLUSTER_DIAMETER ?= $(V3_CTS_CLUSTER_DIAMETER)

# Floorplan check
V4_SPARE_RULES = flow/spare_rules_v3.txt

# The settings that release 4.0's stages take in place of the common ones
V4_ENV = SDC_DIR=$(V4_SDC_DIR) FLOW_SDC=$(V4_FLOW_SDC) V3_ECO_SETUP_MARGIN=$(V4_ECO_SETUP_MARGIN) \
  V3_CTS_CLUSTER_DIAMETER=$(V4_CTS_CLUSTER_DIAMETER)
