# Libraries and design

set_thread_count $::env(NUM_CORES)

foreach lef [concat $::env(TECH_LEF) $::env(LEF_FILES)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}

if {[info exists ::env(STAGE_INPUT_ODB)]} {
  read_db $::env(STAGE_INPUT_ODB)
} else {
  read_verilog $::env(PNR_NETLIST)
  link_design $::env(DESIGN)
}

source $::env(RC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Save the stage database and DEF
proc save_stage {name} {
  write_db $::env(STAGE_DIR)/$name.odb
  write_def $::env(STAGE_DIR)/$name.def
  puts "saved $::env(STAGE_DIR)/$name.odb and .def"
}
