# Libraries, design and scenes at both corners

set_thread_count $::env(NUM_CORES)

foreach lef [concat $::env(TECH_LEF) $::env(LEF_FILES)] {
  read_lef $lef
}
set ::corners [expr {[info exists ::env(LIB_CORNERS)] ? $::env(LIB_CORNERS) : {slow fast}}]
foreach corner $::corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
}

if {[info exists ::env(STAGE_INPUT_DEF)]} {
  read_def $::env(STAGE_INPUT_DEF)
} else {
  read_db $::env(STAGE_INPUT_ODB)
}

source $::env(RC_FILE)
set_extraction_rules_file $::env(RCX_RULES)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read every mode and time it at both corners
# Each mode gets its own SDC, so that shift and BIST paths are repaired as sign-off times them.
proc read_modes {} {
  foreach mode $::env(TIMING_MODES) {
    read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc
  }
  foreach mode $::env(TIMING_MODES) {
    foreach corner $::corners {
      define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    }
  }
  set_mode [lindex $::env(TIMING_MODES) 0]
}

# Report setup and hold in every scene
proc report_scenes {{path ""}} {
  set lines {}
  foreach mode $::env(TIMING_MODES) {
    foreach corner $::corners {
      set scene ${mode}_$corner
      lappend lines [format "%-12s setup wns %7.3f tns %9.3f   hold wns %7.3f tns %9.3f" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
  }
  foreach line $lines {
    puts $line
  }
  if {$path ne ""} {
    set out [open $path w]
    puts $out [join $lines \n]
    close $out
  }
}

# Count the markers of a router or congestion report
proc report_markers {path} {
  if {![file exists $path]} {
    return 0
  }
  set handle [open $path]
  set count [regexp -all -line {^\s*bbox\s*=} [read $handle]]
  close $handle
  return $count
}

# Save the stage database and DEF
proc save_stage {name} {
  write_db $::env(STAGE_DIR)/$name.odb
  write_def $::env(STAGE_DIR)/$name.def
  puts "saved $::env(STAGE_DIR)/$name.odb and .def"
}
