# Synchronizer resolution time and MTBF

source [file join [file dirname [info script]] .. flow open_corners.tcl]
read_sdc $::env(SDC_DIR)/func.sdc
read_sdc $::env(V3_EXTRA_SDC)
read_spef $::env(STAGE_DIR)/final.open.slow.spef
set_propagated_clock [all_clocks]

# Estimate each first stage's MTBF from the slack of its path into the second stage
# The slack is the time the first stage has to resolve before the second samples it. The kit gives no
# metastability data, so the time constant and window are assumptions (SYNC_TAU_NS, SYNC_WINDOW_NS), and the data
# are taken to change at half the source clock's rate, which is the most that a toggle or a level can.
set tau $::env(SYNC_TAU_NS)
set window $::env(SYNC_WINDOW_NS)
set out [open $::env(SYNC_REPORT) w]
puts $out [format "%-40s %-9s %9s %9s %12s" "first stage" clock "slack ns" "data MHz" "MTBF years"]
set count 0
set seconds_stages {}
foreach stage [get_cells -hierarchical *stage2*] {
  dict set seconds_stages [get_full_name $stage] $stage
}
foreach first [get_cells -hierarchical *stage1*] {
  set cell [get_full_name $first]
  set name [string map {stage1 stage2} $cell]
  if {![dict exists $seconds_stages $name]} continue
  set second [dict get $seconds_stages $name]
  set paths [find_timing_paths -from [get_pins -of_objects $first -filter "direction == output"] \
    -to [get_pins -of_objects $second -filter "direction == input"] -path_delay max]
  if {![llength $paths]} {
    error "sync mtbf: no path from $cell to $name"
  }
  set slack [get_property [lindex $paths 0] slack]
  set clock [get_full_name [get_property [lindex $paths 0] endpoint_clock]]
  set period [get_property [get_clocks $clock] period]
  set source [expr {$clock eq "core_clk" ? [get_property [get_clocks hclk] period] : [get_property [get_clocks core_clk] period]}]
  set data_rate [expr {0.5e3 / $source}]
  set seconds [expr {exp($slack / $tau) / ($window * 1e-9 * 1e3 / $period * 1e6 * $data_rate * 1e6)}]
  puts $out [format "%-40s %-9s %9.3f %9.1f %12.3g" $cell $clock $slack $data_rate [expr {$seconds / 3.156e7}]]
  incr count
}
close $out
puts "sync mtbf: $count synchronizer stages, tau $tau ns, window $window ns"
