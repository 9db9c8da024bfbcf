# Read a resolved SDC view as the top would

# Refuse every sourced file
# A view must stand alone, so a source command in it, of the sign-off procedures or of anything else, stops the session.
rename source source_tcl
proc source {args} {
  error "read view sdc: the view sources $args"
}

# Link the view netlist at both corners
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
}
read_verilog $::env(CHECK_VIEW_DIR)/$::env(DESIGN).v
link_design $::env(DESIGN)

# Read the view
set view $::env(CHECK_VIEW_DIR)/$::env(DESIGN)_$::env(VIEW_MODE).sdc
set procs [lsort [info procs]]
set commands [lsort [info commands]]
puts "read view sdc: reading $view"
read_sdc $view
puts "read view sdc: read $view"
if {[lsort [info procs]] ne $procs || [lsort [info commands]] ne $commands} {
  error "read view sdc: $view defines commands of its own"
}

# Write what the session holds
write_sdc -digits 6 $::env(VIEW_CHECK_DIR)/sdc/$::env(DESIGN)_$::env(VIEW_MODE).sdc
puts "read view sdc: [llength [all_clocks]] clocks"
