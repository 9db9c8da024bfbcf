# Layout settings of release 3.0
# Release 3.0 takes every setting of releases 1.0 and 2.0 and adds these. No stage of an earlier release reads them.

# Netlist and folder
V3_DIR ?= build/v3
V3_NETLIST ?= $(V3_SYNTH_NETLIST)

# Constraints
# Release 3.0 holds release 2.1's BIST result in its RTL, and each timing stage reads that change's constraint after
# each mode's own, as sign-off does.
export V3_EXTRA_SDC = eco/eco2.sdc

# Floorplan
# The rows between the core's south edge and channel C are blocked, as the rows above the column are.
export BLOCKED_ROWS_BELOW_COLUMN = 1

# Spare cells
# The clusters keep release 2.0's grid and mix. A grid point on a bank channel takes the channel's middle row,
# clear of the slice rows of both banks and of the rows that their input gates use.
export SPARE_IN_CHANNELS = 1
export SPARE_SLICE_CLEARANCE = 4
# Detailed routing keeps one Metal2 track over each spare output clear of every net until the final stage
export SPARE_PIN_KEEPOUT = 1
export SPARE_KEEPOUT_LAYERS = Metal2
export SPARE_KEEPOUT_WIDTH = 0.2

# Extraction
# Resistance of one cut in ohms, the technology LEF's figures, which sign-off sets before it extracts. The
# platform's RC file gives Via1 to Via4 2 ohms only.
export VIA_RESISTANCE = Cont:22.0 Via1:20.0 Via2:20.0 Via3:20.0 Via4:20.0 TopVia1:4.0 TopVia2:2.2

# Global route
# With the register groups, one Metal2 edge among the lanes below the RE macros stayed one track over the cut of
# release 2.0 (0.55), with free tracks left; a cut of 0.5 still leaves half of Metal2 to pin access.
export V3_GRT_ADJUST_METAL2 = 0.5

# Power recovery at global route
# POWER_RECOVERY is the share of paths with slack (percent) that may be sized down, 0 to leave sizing off. Every
# register keeps the slack of its detour to the farthest spare type, and every path SETUP_GOAL at least.
export POWER_RECOVERY = 0
export SETUP_GOAL = 0.4
# Slack kept on global routes beyond each bound, for the routed wires
export POWER_RECOVERY_MARGIN = 0.2

# Repair on the routed design
# The repair reads nominal parasitics. With the power levers the final slow corner on sign-off's extraction read
# 0.12 ns below the repair's own figure (+0.376 against +0.497 ns), so the margin is the setup goal of +0.40 ns,
# that 0.12 ns and 0.08 ns in hand.
export V3_ECO_SETUP_MARGIN = 0.6

# Clock tree
# CLOCK_GATE_TO_SINKS moves each clock gate to the middle of its registers before the tree is built, so that each
# gated branch is short. With the gates there, leaf clusters of 150 um take 17% fewer clock buffers than release
# 2.0's 80 um, and skew and slew still fall (record of release 3.0's layout). The ungated wire to each gate grows,
# which idle pays for.
export CLOCK_GATE_TO_SINKS = 1
export V3_CTS_CLUSTER_DIAMETER = 150

# Floorplan check
export V3_SPARE_RULES = flow/spare_rules_v3.txt
