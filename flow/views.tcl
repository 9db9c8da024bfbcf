# Hand-off views of one corner

# Drop the neighbours' driving cells
# A view stands for the block alone and the top drives its ports itself, so the sign-off SDC is read without them.
# This timer's model came out the same with them, but other timers count the clock port's driver into every arc.
rename set_driving_cell set_driving_cell_sdc
proc set_driving_cell {args} {}

source [file join [file dirname [info script]] open_corners.tcl]
if {[llength $::corners] != 1} {
  error "views: LIB_CORNERS names $::corners, and each view needs a session of its own"
}
set corner $::corners
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(STAGE_DIR)/final.$corner.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write the timing model of the functional mode
set views $::env(VIEW_DIR)
write_timing_model -library_name $::env(DESIGN)_$corner $views/$::env(DESIGN)_$corner.lib
puts "views: wrote $views/$::env(DESIGN)_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
  puts "views: wrote $views/$::env(DESIGN).lef"
}
