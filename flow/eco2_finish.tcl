# Finish a metal-only change
# As the release's finish, with the change's own constraints after each mode's, and without fill: no cell may be
# added, and the rows are full.

source [file join [file dirname [info script]] open_corners.tcl]
set ::clock_tree_built 1
foreach mode $::env(TIMING_MODES) {
  read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc
  read_sdc -mode $mode $::env(ECO_SDC)
}
foreach mode $::env(TIMING_MODES) {
  foreach corner $::corners {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
  }
}
set_mode [lindex $::env(TIMING_MODES) 0]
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

# The spare cells that the change uses
set handle [open $::env(ECO_USED)]
set used {}
foreach line [split [read $handle] \n] {
  if {$line ne "" && ![string match "#*" $line]} {
    lappend used [lindex $line 0]
  }
}
close $handle

# Paths through the spare cells that the change uses, in every scene
set paths [open $::env(STAGE_DIR)/eco.paths.txt w]
set worst {}
foreach mode $::env(TIMING_MODES) {
  foreach corner $::corners {
    set scene ${mode}_$corner
    foreach name $used {
      foreach {kind delay} {setup max hold min} {
        set path [find_timing_paths -path_delay $delay -through [get_pins $name/*] -scenes $scene]
        if {[llength $path] == 0} {
          puts $paths "$scene $kind $name: no constrained path"
          continue
        }
        set slack [get_property [lindex $path 0] slack]
        puts $paths [format "%s %s %s: slack %.3f ns" $scene $kind $name $slack]
        if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} {
          dict set worst $kind $slack
        }
      }
    }
  }
}
close $paths
if {![dict exists $worst setup] || ![dict exists $worst hold]} {
  error "eco: no constrained path runs through the spare cells"
}
puts "eco: paths through the spare cells, worst [dict get $worst setup] ns setup and [dict get $worst hold] ns hold"
if {[dict get $worst setup] < 0 || [dict get $worst hold] < 0} {
  error "eco: a path through the spare cells misses timing"
}

