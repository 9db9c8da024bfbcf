# Macro read report

source [file join [file dirname [info script]] .. flow open_corners.tcl]
read_sdc $::env(SDC_DIR)/func.sdc
read_sdc $::env(V3_EXTRA_SDC)
read_spef $::env(STAGE_DIR)/final.open.slow.spef
set_propagated_clock [all_clocks]

# Report each macro's clock slew, read pin loads and worst read path
set out [open $::env(MACRO_READ_REPORT) w]
puts $out [format "%-26s %-6s %10s %12s %12s %10s" macro clock "slew ns" "load min pF" "load max pF" "read slack"]
set worst_slew 0.0
set worst_load 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  foreach port {A B} {
    set clock [get_pins -quiet $name/${port}_CLK]
    set outputs [get_pins -quiet $name/${port}_DOUT*]
    if {$clock eq "" || $outputs eq ""} continue
    set slew [get_property $clock slew_max]
    set loads {}
    foreach pin $outputs {
      set net [get_nets -of_objects $pin]
      if {$net eq ""} continue
      lappend loads [get_property $net capacitance]
    }
    set paths [find_timing_paths -from $outputs -path_delay max -group_path_count 1]
    set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
    if {![llength $loads]} continue
    set low [tcl::mathfunc::min {*}$loads]
    set high [tcl::mathfunc::max {*}$loads]
    puts $out [format "%-26s %-6s %10.3f %12.4f %12.4f %10s" $name ${port}_CLK $slew $low $high $slack]
    set worst_slew [expr {max($worst_slew, $slew)}]
    set worst_load [expr {max($worst_load, $high)}]
  }
}
close $out
puts "macro reads: worst read clock slew [format %.3f $worst_slew] ns, largest read pin load [format %.4f $worst_load] pF"
