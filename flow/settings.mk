# Layout settings

# Kit
PDK_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_DIR = $(PDK_REF)/sg13g2_stdcell
SRAM_DIR = $(PDK_REF)/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
# The platform's technology and cell views are the ones that sign-off reads.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export LEF_FILES = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export RC_FILE = $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
export DESIGN = baltrum_acq
export NUM_CORES = 4

# Inputs
export FLOW_SDC ?= constraints/func.sdc
# The folder of the modes' constraints (func.sdc, shift.sdc, bist.sdc): release 4.0 has its own
export SDC_DIR ?= constraints
OUTLINE_FILE ?= flow/outline.mk
include $(OUTLINE_FILE)
export DIE_AREA CORE_AREA OUTLINE_UTILIZATION

# Floorplan
export SITE = CoreSite
# Channel B faces the bin adder at mid height and carries the most wires out of the column.
export MACRO_CHANNEL_A = 140
export MACRO_CHANNEL_B = 200
export MACRO_CHANNEL_C = 110
export CHANNEL_MOUTH = 60
# The band east of the column, where the buses turn, holds wires only: no cells and no via stacks.
export COLUMN_BAND_WIDTH = 80
# The macros of a facing pair sit back to back, one row apart.
export MACRO_PAIR_GAP = 3.78
export MACRO_HALO = 5
# u_dline keeps clear of the column so that the NPSS logic can wrap around it.
export DLINE_GAP = 200
export RE_GAP = 30
export TRACKS_X_PITCH = 0.48
export TRACKS_Y_PITCH = 0.42

# Scan
export SCAN_CORE_CHAINS = 8
export SCAN_CORE_CLOCK = core_clk
export SCAN_BUS_CLOCK = hclk
export SCAN_FIRST_STAGE_PATTERN = {\.stage1(\[[0-9]+\])?$}
export SCAN_SWAP = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2

# Grid
export GRID_RING_WIDTH = 5
export GRID_RING_SPACING = 2
export GRID_TM1_WIDTH = 4
export GRID_TM1_PITCH = 100.8
# Over the macros the straps take (2.2 + 0.42) / 25.2, about a tenth of the Metal5 tracks.
export GRID_MACRO_M5_WIDTH = 2.2
export GRID_MACRO_M5_PITCH = 25.2

# Pins
export PIN_SPACING_FE = 4.2
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.56
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SLICE_TOLERANCE = 5
# The addend columns stand clear of the channel mouths, so the adder spreads east of them.
export SLICE_SUM_OFFSET = 60
export SLICE_SUM_PATTERN = ^u_bins\.sum_(re|im)\[([0-9]+)\]
export SLICE_LANE_PATTERN = ^g_lane\[([0-9]+)\]\.u_lane\.acc_(re|im)_q\[([0-9]+)\]
export SLICE_LANE_ROWS = 6
export OCV_DERATE = 0.05

# Timing
export TIMING_MODES = func shift bist
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
# Repairs take no fill, antenna diode, latch, three-state or pad cell, and no plain clock gate.
export DONT_USE_CELLS = sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold sg13g2_dlhq_* sg13g2_dlhr_* \
  sg13g2_dlhrq_* sg13g2_dllr_* sg13g2_dllrq_* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*
# Hold into the SRAMs needs the margin, and setup keeps some for the routed wires.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.1
export ECO_SETUP_MARGIN = 0.2

# Clock tree
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 80
export CTS_MAX_SLEW = 0.15
export CTS_MAX_SKEW = 0.15
export MACRO_CLOCK_MARGIN = 0.15

# Global route
export GRT_ADJUST_METAL2 = 0.55
export GRT_ADJUST_METAL3 = 0.4
export GRT_ADJUST_UPPER = 0.15
export DIODE_CELL = sg13g2_antennanp
export ANTENNA_RATIO_MARGIN = 30

# Detailed route
export DETAIL_ROUTE_THREADS = 4
export DETAIL_ROUTE_SEED = 1

# Finish
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
# The kit's extraction rules are nominal; the corners take the spread of its other rule sets, as sign-off does.
export SPEF_SCALE_SLOW = 1.12
export SPEF_SCALE_FAST = 0.88
export GDS_FILES = $(STDCELL_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export KLAYOUT_TECH = $(PLATFORM_DIR)/sg13g2.lyt
export KLAYOUT_MAP = $(PLATFORM_DIR)/sg13g2.map
export CLOCK_PORTS = core_clk hclk
