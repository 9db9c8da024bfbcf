# Resolved constraints of one mode

# Load the routed block at both corners with its parasitics
# The parasitics are read ahead of the SDC, because the port budgets take their reference register from the
# clock arrivals of the final tree at every corner while the SDC is read.
set ::clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]
foreach corner $::corners {
  define_scene $corner -liberty $::env([string toupper $corner]_LIB_FILES)
}
foreach corner $::corners {
  read_spef -corner $corner $::env(STAGE_DIR)/final.$corner.spef
}

# Read the mode's constraints
set mode $::env(VIEW_MODE)
read_sdc $::env(SDC_DIR)/$mode.sdc
puts "view sdc: $mode read with [llength [all_clocks]] clocks at corners $::corners"

# Write the view, and the session's own record for the check
set view $::env(VIEW_DIR)/$::env(DESIGN)_$mode.sdc
write_sdc -digits 6 $view
write_sdc -digits 6 $::env(VIEW_LOGS)/$::env(DESIGN)_$mode.session.sdc
puts "view sdc: wrote $view"
