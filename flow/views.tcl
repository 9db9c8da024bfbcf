# Hand-off views of one corner

# Drop the neighbours' driving cells
# The timing model would count the driver of the clock port into every arc, so the views are written without them.
rename set_driving_cell set_driving_cell_sdc
proc set_driving_cell {args} {}

source [file join [file dirname [info script]] open_corners.tcl]
set corner $::env(LIB_CORNERS)
set ::clock_tree_built 1
read_modes
foreach mode $::env(TIMING_MODES) {
  read_spef -corner ${mode}_$corner $::env(STAGE_DIR)/final.$corner.spef
}
set_scene func_$corner
report_scenes

# Write the timing model of the functional mode
set views $::env(VIEW_DIR)
file mkdir $views
write_timing_model -scene func_$corner -library_name $::env(DESIGN)_$corner $views/$::env(DESIGN)_$corner.lib
puts "views: wrote $views/$::env(DESIGN)_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
  puts "views: wrote $views/$::env(DESIGN).lef"
}
