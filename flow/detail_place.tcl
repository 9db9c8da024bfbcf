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

# Put a buffer at every port
# The neighbour's drive and load then meet one known cell, and no port pin reaches logic directly.
buffer_ports -inputs -outputs

# Buffer scan_en by hand
# buffer_ports leaves out inputs under case analysis, and the functional constraints hold scan_en low, while the
# shift mode times it as a switching port.
insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets scan_en] -buffer_name scan_en_buffer

# Give the sample inputs a larger gate
# Their pins lie on the west edge beside u_bank2, so each runs about 800 um on Metal5 to its buffer east of
# the column. A drive-8 buffer has the gate area to keep that wire within the antenna ratio, and later
# repairs must not size it down.
foreach port [get_ports fe_*] {
  foreach pin [get_pins -of_objects [get_nets -of_objects $port]] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      replace_cell $inst sg13g2_buf_8
      $inst setDoNotTouch 1
    }
  }
}

# Put the sample buffers east of the column at their pins' height
# The port buffers land at the nearest free site, which for pins beside u_bank2 is the corner of the channel
# below it. Their nets then ran down the strip west of the column, where the router has no vertical layer.
# East of the column's band, each net is one straight Metal5 wire over u_bank2, as the floorplan intends.
set column_right 0
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_512x64_* [[$inst getMaster] getName]]} {
    set column_right [expr {max($column_right, [[$inst getBBox] xMax])}]
  }
}
set buffer_x [expr {$column_right + round($::env(COLUMN_BAND_WIDTH) * $dbu)}]
foreach port [get_ports fe_*] {
  set box [[sta::sta_to_db_port $port] getBBox]
  foreach pin [get_pins -of_objects [get_nets -of_objects $port]] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      $inst setLocation $buffer_x [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
}
puts "detail_place: [llength [get_ports fe_*]] sample buffers moved to x [ord::dbu_to_microns $buffer_x] um"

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
