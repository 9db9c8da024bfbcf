include = "signoff/baltrum_acq_v4.limits.toml"
design = "design_v41.json"
patience = 3

# Release 4.1: release 4.0 with the mends of its four faults, laid out anew and signed off at release 4.0's limits
[files]
synth = "build/v41/src/synth/baltrum_acq.v"
def = "build/v41/final.def"
gds = "build/v41/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/v4/func.sdc", "constraints/v41/bist_result.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/v4/shift.sdc", "constraints/v41/bist_result.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/v4/bist.sdc", "constraints/v41/bist_result.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The bench's own model of the 512x32 memory: the kit's behaviour, and with +sram_stuck_bit a stuck read bit in
# every second BIST session, which gives bist_status its failing BIST without reaching inside the design
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["build/v41/src/tb/sram_1p512x32_model.sv"]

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
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 10.0]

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

# Inputs that the register map does not use
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "SEQ and NONSEQ transfers are decoded alike, and no register field uses write data bits 31 to 28"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func", "bist"]
reason = "the core reset is asserted asynchronously and released through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_host_reset.stage1", "u_host_reset.stage2"]
modes = ["func", "bist"]
reason = "the core domain takes the bus reset through its own two-stage reset synchronizer"

# In test_mode both reset synchronizers are bypassed, and the tester holds the resets through shift and capture
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "in test_mode the tester drives the core reset straight to the registers and keeps it still while the chains shift and capture"

[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["shift"]
reason = "in test_mode the tester drives the bus reset straight to the core registers and keeps it still while the chains shift and capture"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_toggle_q", "u_regs.ack_toggle_q", "u_regs.result_toggle_q", "u_regs.result_ack_q", "u_regs.status_q"]
reason = "command request, acknowledge and result toggles, core_ready, the busy flags and the Gray-coded phase, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.command_q", "u_regs.nco_step_q", "u_regs.npss_config_q", "u_regs.frame_offset_q", "u_regs.start0_q", "u_regs.start1_q", "u_regs.cell_first_q", "u_regs.cell_last_q"]
reason = "the stalled bus holds the command and configuration from the request toggle to the acknowledge, and the core loads them on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_error_q", "u_regs.result_kind_q", "u_peak.peak0_bin", "u_peak.peak0_angle", "u_peak.peak0_mag", "u_peak.peak1_bin", "u_peak.peak1_angle", "u_peak.peak1_mag", "u_sorter.best_valid", "u_sorter.best_cell", "u_sorter.best_phase", "u_sorter.best_comb", "u_sorter.best_score"]
reason = "the core holds the answer and the results from its toggle until the bus side has acknowledged the copy, and the bus loads them on the synchronized toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.bist_done", "u_bist.bist_fail"]
reason = "the BIST result levels, each into its own two-stage synchronizer on hclk; the bus reads bist_fail only after three samples of bist_done at 1"

# Planted faults that the BIST run must report
[[fault]]
patch = "tests/cases/faults/bank_read_stuck_bit.patch"
build = "make v41-sources"
fails = "bench:run/test=bist"

[[fault]]
patch = "tests/cases/faults/dline_port_b_stuck_bit.patch"
build = "make v41-sources"
fails = "bench:run/test=bist"

# Release 1.0's memory enable, without the BIST mode term, must fail the run that lowers bist_mode after a BIST
[[fault]]
patch = "tests/cases/faults/eco1_enable_ungated.patch"
build = "make v41-sources"
fails = "bench:run/test=bist_release+bist_status,sram_stuck_bit=5"

# Register group gates that also open on bist_mode must fail the run that reads every register back after a BIST
[[fault]]
patch = "tests/cases/faults/v41_group_gate_bist.patch"
build = "make v41-sources"
fails = "bench:run/test=passthrough+bist_retain"

# Each mend taken out again must fail the run that tests it
[[fault]]
patch = "tests/cases/faults/v41_npss_old_first_sample.patch"
build = "make v41-sources"
fails = "bench:run/test=npss+npss_restart"

[[fault]]
patch = "tests/cases/faults/v41_results_core_reset.patch"
build = "make v41-sources"
fails = "bench:run/test=reset_core+done_reset"

[[fault]]
patch = "tests/cases/faults/v41_handshake_core_reset.patch"
build = "make v41-sources"
fails = "bench:run/test=reset_core+done_reset"

[[fault]]
patch = "tests/cases/faults/v41_group_gate_capture.patch"
build = "make v41-sources"
fails = "bench:run/test=ahb_errors+capture_hold+command_reset"
