# Timing repair on the routed design of release 3.0

source [file join [file dirname [info script]] open_corners.tcl]
set ::clock_tree_built 1
# Read every mode with release 2.1's BIST result constraint after it, as sign-off reads them
foreach mode $::env(TIMING_MODES) {
  read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc
  read_sdc -mode $mode $::env(V3_EXTRA_SDC)
}
foreach mode $::env(TIMING_MODES) {
  foreach corner $::corners {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
  }
}
set_mode [lindex $::env(TIMING_MODES) 0]
set_dont_use $::env(DONT_USE_CELLS)

# Take sign-off's resistance for every cut
foreach item $::env(VIA_RESISTANCE) {
  lassign [split $item :] layer ohms
  set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Time the routed wires
define_process_corner -ext_model_index 0 nominal
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts "eco: before repair"
report_scenes

# Repair the last slew, setup and hold misses
# Only new and resized cells move, and the routes of the nets they touch are made again. The extraction
# here is nominal, and sign-off's slow corner adds 12% of capacitance, so setup is repaired with a margin that
# also holds release 3.0's setup goal.
set before [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(V3_ECO_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental
puts "eco: [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells added"

# Route the changed nets
set_thread_count $::env(DETAIL_ROUTE_THREADS)
set report $::env(STAGE_DIR)/eco.drc.rpt
detailed_route -output_drc $report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -or_seed $::env(DETAIL_ROUTE_SEED) -verbose 1
set violations [report_markers $report]
puts "eco: $violations router violations, report $report"

# Time the result
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts "eco: after repair"
report_scenes $::env(STAGE_DIR)/eco.timing.txt

save_stage eco
