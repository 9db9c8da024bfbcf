# Detailed route

source [file join [file dirname [info script]] open_corners.tcl]
set ::clock_tree_built 1
read_modes
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
read_guides $::env(STAGE_DIR)/global_route.guide

# Route on a fixed number of threads
# The thread count changes the order of the router's work, so it is pinned to keep runs repeatable.
set_thread_count $::env(DETAIL_ROUTE_THREADS)
set report $::env(STAGE_DIR)/detail_route.drc.rpt
detailed_route -output_drc $report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -or_seed $::env(DETAIL_ROUTE_SEED) -verbose 1

# Count what the router left
set violations [report_markers $report]
puts "detail_route: $violations violations, report $report"
check_wiring

# Time the routed wires
define_process_corner -ext_model_index 0 nominal
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts "detail_route: extracted timing"
report_scenes $::env(STAGE_DIR)/detail_route.timing.txt

save_stage detail_route
