# Port slack report

set ::clock_tree_built 1

# Read the slow corner and the final layout
foreach lef [concat $::env(TECH_LEF) $::env(LEF_FILES)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(STAGE_DIR)/final.def

# Read the parasitics before the constraints
# The port budgets take their reference register from the clock arrivals, as in the final timing.
read_spef $::env(STAGE_DIR)/final.open.slow.spef
read_sdc $::env(SDC_DIR)/$::env(PORT_SLACK_MODE).sdc
read_sdc $::env(V3_EXTRA_SDC)

# Report the least setup slack from or to each group of ports
set groups {
  "fe_* inputs" from {fe_valid fe_re[*] fe_im[*]}
  "dm_* outputs" to {dm_valid dm_re[*] dm_im[*] dm_frame}
  "AHB inputs, hresetn" from {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}
  "AHB outputs, irq" to {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}
  "bist_done, bist_fail" to {bist_done bist_fail}
  "scan_en, core chains in" from {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
  "core chains out" to {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
}
set out [open $::env(PORT_SLACK_REPORT) w]
set missing 0
foreach {name kind ports} $groups {
  set paths [find_timing_paths -$kind [get_ports $ports] -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts $out [format "%-26s %-5s %10s" $name $::env(PORT_SLACK_MODE) none]
    incr missing
    continue
  }
  set path [lindex $paths 0]
  set endpoint [get_full_name [get_property $path endpoint]]
  set startpoint [get_full_name [get_property $path startpoint]]
  puts $out [format "%-26s %-5s %10.3f  %s to %s" $name $::env(PORT_SLACK_MODE) [get_property $path slack] $startpoint $endpoint]
}
close $out
puts "port slack: $::env(PORT_SLACK_MODE), $missing groups with no timed path"
