# Finish of release 3.0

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

# Take sign-off's resistance for every cut
foreach item $::env(VIA_RESISTANCE) {
  lassign [split $item :] layer ohms
  set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}

# Free the spare outputs
# The keep-outs over them served the router of this layout only, and a metal-only change must find the pins open.
# A keep-out on the track nearest a pin can reach past the cell's edge, so each one that touches a spare goes.
set spare_boxes {}
foreach inst [$block getInsts] {
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    set box [$inst getBBox]
    lappend spare_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set freed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  foreach spare $spare_boxes {
    lassign $spare x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      odb::dbObstruction_destroy $obstruction
      incr freed
      break
    }
  }
}
puts "finish: $freed keep-outs over spare pins removed, [llength [$block getObstructions]] obstructions left"

# Fill the rows with plain filler cells
# The kit's decap cells break the Metal1 spacing rule (M1.b) beside some cells, so none are used.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Check wires, antennas and the router's rules
set open_faults [check_wiring]
set antenna_nets [check_antennas -report_file $::env(STAGE_DIR)/final.antenna.rpt]
set drc_report $::env(STAGE_DIR)/final.drc.rpt
drt::check_drc -output_file $drc_report
set violations [report_markers $drc_report]
set summary [open $::env(STAGE_DIR)/final.checks.txt w]
puts $summary "router_violations $violations"
puts $summary "antenna_nets $antenna_nets"
puts $summary "wiring_faults $open_faults"
close $summary
puts "finish: $violations router violations, $antenna_nets antenna nets, $open_faults wiring faults"

# Write the database, DEF and netlists
# These come before extraction, which drops the router's patches from the database.
save_stage final
write_verilog $::env(STAGE_DIR)/final.v
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $::env(STAGE_DIR)/final_pg.v

# Extract and write the parasitics of each corner
# The kit's extraction rules are nominal, so the slow and fast files scale every capacitance by the spread of the
# kit's other rule sets, as sign-off does.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(STAGE_DIR)/final.nominal.spef
write_spef $nominal
foreach {corner scale} [list slow $::env(SPEF_SCALE_SLOW) fast $::env(SPEF_SCALE_FAST)] {
  set in [open $nominal]
  set out [open $::env(STAGE_DIR)/final.$corner.spef w]
  while {[gets $in line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      puts $out [regsub {^\*C_UNIT\s+(\S+)} $line "*C_UNIT [expr {[lindex $line 1] * $scale}]"]
      break
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
}

# Time every mode at both corners on the extracted parasitics
foreach mode $::env(TIMING_MODES) {
  foreach corner {slow fast} {
    read_spef -corner ${mode}_$corner $::env(STAGE_DIR)/final.$corner.spef
  }
}
puts "finish: timing on the extracted parasitics"
report_scenes $::env(STAGE_DIR)/final.timing.txt
set report $::env(STAGE_DIR)/final.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
foreach mode $::env(TIMING_MODES) {
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes ${mode}_$corner -group_path_count 5 -format end >> $report
    report_checks -path_delay min -scenes ${mode}_$corner -group_path_count 5 -format end >> $report
  }
}
report_checks -path_delay max -scenes func_slow -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -scenes func_fast -fields {slew cap fanout} -digits 3 >> $report
