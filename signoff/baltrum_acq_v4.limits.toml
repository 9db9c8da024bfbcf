# baltrum_acq_v4: the specification's limits at the 130 MHz grade, with release 4.0's power goal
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

# functional and SRAM BIST, 130 MHz grade
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 7.692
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

# full sweep of 2,016 hypotheses at six timing combinations, as release 1.0's cycle count (3 ms at 115 MHz)
[[goal]]
figure = "bench_nsss_latency_cycles"
max = 345000

# outline fixed at RTL freeze: 53% utilization, die 2383.20 x 1515.78 um
[[goal]]
figure = "die_area_um2"
max = 3612500

# power at 130 MHz on the workload run at typical: no more than release 2.0's 43.21 mW at 115 MHz
[[goal]]
figure = "power_mw"
max = 43.2
