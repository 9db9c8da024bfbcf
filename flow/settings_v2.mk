# Layout settings of release 2.0
# Release 2.0 takes every setting of release 1.0 (flow/settings.mk) and adds these. None of them is read by a
# stage of release 1.0 or of ECO 1.

# The netlist: release 1.0's RTL with ECO 1's change, synthesized as a whole
V2_DIR = build/v2
V2_NETLIST = $(ECO_SYNTH_NETLIST)

# Pins: every signal pin from the pin plan, by edge, layer, pitch and order
export V2_PIN_PLAN = flow/pin_plan_v2.txt

# Spare cells
# SPARE_PITCH is derived in the plan (Release 2.0, spare cells) from the longest wire that a metal-only change
# may add on a core_clk path at the slow corner.
export SPARE_PREFIX = spare_
export SPARE_PITCH = 250
export SPARE_MIX = inv0:sg13g2_inv_1 inv1:sg13g2_inv_1 nand2:sg13g2_nand2_1 nor2:sg13g2_nor2_1 and2:sg13g2_and2_1 \
  or2:sg13g2_or2_1 xor2:sg13g2_xor2_1 mux2:sg13g2_mux2_1 buf4:sg13g2_buf_4 flop:sg13g2_sdfrbp_1
export SPARE_TIE_CELL = sg13g2_tielo
export SPARE_TIE_PIN = L_LO
# Liberty's fanout limit
export SPARE_TIE_FANOUT = 8

# Clock roots: the buffer that each clock pin drives, as release 1.0's hclk root
export CLOCK_ROOT_CELL = sg13g2_buf_8
