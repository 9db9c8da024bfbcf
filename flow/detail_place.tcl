# Detailed placement

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] slice_slots.tcl]
read_sdc $::env(FLOW_SDC)

# Take out the buffer chains of timing-driven placement
# Global placement strings buffers along the reset nets one after another, which leaves a recovery path
# of 40 stages. Removing them lets the repair below build a tree by fanout instead.
set chains {}
foreach inst [$block getInsts] {
  if {[string match rebuffer* [$inst getName]]} {
    lappend chains [$inst getName]
  }
}
if {[llength $chains] > 0} {
  remove_buffers {*}$chains
}
puts "detail_place: [llength $chains] placement buffers removed"

# Buffer the long nets, scan_en and the resets among them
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
write_verilog $::env(STAGE_DIR)/detail_place.v
