# Final timing of release 3.0 on the open extraction

set ::clock_tree_built 1
set mode $::env(FINAL_MODE)
set corner $::env(FINAL_CORNER)

# Read the cells of the corner and the final layout
foreach lef [concat $::env(TECH_LEF) $::env(LEF_FILES)] {
  read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(STAGE_INPUT_DEF)

# Extract once, with the technology LEF's cut resistance, and scale each corner's capacitance
# The layout tool's own extraction gave small nets about 8% more capacitance than sign-off's, which put the worst
# setup path 0.11 ns below sign-off's. The open extractor that sign-off runs gives the same figures, so the final
# SPEF files come from it. Its rules are the flow's, and the DEF carries no layer resistance of the platform's RC
# file, so every cut has the LEF's resistance, as sign-off sets it.
set nominal $::env(STAGE_DIR)/final.open.nominal.spef
if {![file exists $nominal]} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $nominal.part
  file rename -force $nominal.part $nominal
  foreach {name scale} [list slow $::env(SPEF_SCALE_SLOW) fast $::env(SPEF_SCALE_FAST)] {
    set in [open $nominal]
    set out [open $::env(STAGE_DIR)/final.open.$name.spef w]
    while {[gets $in line] >= 0} {
      if {[string match {\*C_UNIT *} $line]} {
        puts $out "*C_UNIT [expr {[lindex $line 1] * $scale}] [lindex $line 2]"
        break
      }
      puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
  }
  puts "final timing: extracted $nominal"
}

# Time the mode at the corner
# The SPEF comes first, because the port budgets take their reference register from the clock arrivals then.
read_spef $::env(STAGE_DIR)/final.open.$corner.spef
read_sdc $::env(SDC_DIR)/$mode.sdc
read_sdc $::env(V3_EXTRA_SDC)
set line [format "%-12s setup wns %7.3f tns %9.3f   hold wns %7.3f tns %9.3f" ${mode}_$corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
puts $line
set out [open $::env(STAGE_DIR)/final.open.timing.txt a]
puts $out $line
close $out
report_checks -path_delay max -format end -group_path_count 5 > $::env(STAGE_DIR)/final.open.${mode}_$corner.rpt
report_checks -path_delay min -format end -group_path_count 5 >> $::env(STAGE_DIR)/final.open.${mode}_$corner.rpt
