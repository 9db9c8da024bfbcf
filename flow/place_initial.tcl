# First global placement

source [file join [file dirname [info script]] open.tcl]

# Spread the cells for scan stitching only
global_placement -density $::env(PLACE_DENSITY)
save_stage place_initial
