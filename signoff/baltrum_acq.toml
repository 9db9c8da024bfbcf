include = "signoff/baltrum_acq.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/baltrum_acq.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Test, BIST and reset ports: budgets of the specification for every mode
[[timing.port]]
name = "hresetn"
input_ns = [0.0, 11.4]

[[timing.port]]
name = "scan_in[8]"
modes = ["func", "bist"]
input_ns = [0.0, 5.208]

[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 2.174]

[[timing.port]]
name = "scan_out[8]"
modes = ["func", "bist"]
output_ns = [0.0, 5.208]

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 2.174]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "bist_*"
modes = ["func", "bist"]
output_ns = [0.0, 4.348]

[[timing.port]]
name = "bist_*"
modes = ["shift"]
output_ns = [0.0, 20.0]

# Functional ports keep their budgets while the chains shift
[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = "dm_*"
modes = ["shift"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 11.4]
output_ns = [0.0, 10.4]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 10.4]

# Every neighbour drives through a drive-4 buffer and loads a port with 10 fF
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10
