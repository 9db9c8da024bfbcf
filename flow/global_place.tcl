# Global placement

source [file join [file dirname [info script]] open.tcl]
read_sdc $::env(FLOW_SDC)

set options {}
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
global_placement -density $::env(PLACE_DENSITY) {*}$options

report_design_area
save_stage global_place
write_verilog $::env(STAGE_DIR)/global_place.v
