# Detailed placement

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] slice_slots.tcl]
read_sdc $::env(FLOW_SDC)

# Buffer the long nets, scan_en among them
estimate_parasitics -placement
repair_design

# Join the new buffers to the supplies
global_connect

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area

if {[slice_report [slice_slots] $::env(STAGE_DIR)/detail_place.slices.txt] > 0} {
  error "detail_place: registers off their slots, see $::env(STAGE_DIR)/detail_place.slices.txt"
}

save_stage detail_place
