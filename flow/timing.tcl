# Placed timing at the slow corner

source [file join [file dirname [info script]] open.tcl]
read_sdc $::env(FLOW_SDC)

# Derate for on-chip variation
set_timing_derate -early [expr {1.0 - $::env(OCV_DERATE)}]
set_timing_derate -late [expr {1.0 + $::env(OCV_DERATE)}]
estimate_parasitics -placement

set report $::env(STAGE_DIR)/timing.rpt
report_design_area > $report
report_worst_slack -max -digits 3 >> $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report
puts "timing: report $report"
report_worst_slack -max -digits 3
report_tns -digits 3
