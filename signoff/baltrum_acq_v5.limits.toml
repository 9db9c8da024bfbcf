# baltrum_acq_v5: the specification's limits of release 3.0, in the smaller outline of release 5.0
kind = "block"
kit = "ihp-sg13g2"

# ceiling on the synthesized size: twice the planned 33,000 cells
cells = 66000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# scan shift, 25 MHz in both domains
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# functional and SRAM BIST
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "hclk"
modes = ["func", "bist"]
period_ns = 20.833
uncertainty_ns = [0.05, 0.6]

# west: samples from the digital front end
[[timing.port]]
name = "fe_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.9]

# east: corrected samples and frame marker to the demodulator
[[timing.port]]
name = "dm_*"
modes = ["func", "bist"]
output_ns = [0.0, 3.5]

# north: AHB-Lite and interrupt from the fabric
[[timing.port]]
name = "ahb_*"
modes = ["func", "bist"]
input_ns = [0.0, 11.4]
output_ns = [0.0, 10.4]

[[timing.port]]
name = "irq"
modes = ["func", "bist"]
output_ns = [0.0, 10.4]

# full sweep of 2,016 hypotheses at six timing combinations within 3 ms at 115 MHz
[[goal]]
figure = "bench_nsss_latency_cycles"
max = 345000

# area recovery: a die at least 15% smaller than release 3.0's 3,612,407 um2
[[goal]]
figure = "die_area_um2"
max = 3070500

# the die's aspect, long side east-west, about 1.6:1 as the slot between the front end and the demodulator
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.5
max = 1.7

# power as release 3.0's goal: 10% below release 2.0's 43.21 mW on the same workload run at typical
[[goal]]
figure = "power_mw"
max = 38.8

# setup margin no less than release 2.0's, kept for metal-only changes on the spares
[[goal]]
figure = "setup_slack_ns"
min = 0.40
