# Clock tree report

# Note the clock-path slew limits that the constraints set
# The limit of each mode is kept as the SDC gives it, so that the tree is held to it at every corner.
set ::clock_slew_limit {}
rename set_max_transition set_max_transition_sdc
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value [lindex [lsearch -inline -all -not -glob $args -*] 0]
    dict set ::clock_slew_limit $::reading_mode $value
  }
  uplevel 1 [list set_max_transition_sdc {*}$args]
}

# Load one mode at one corner, as sign-off times them
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow open_corners.tcl]
set mode $::env(CLOCK_MODE)
set corner $::env(LIB_CORNERS)
set scene ${mode}_$corner
set ::reading_mode $mode
read_sdc $::env(SDC_DIR)/$mode.sdc
read_spef $::env(SPEF_DIR)/final.$corner.spef

# Walk each tree from its port to the clock pins
# Every cell input and output on the way is a tree pin; registers and macros end the walk.
proc walk_tree {port} {
  set block [ord::get_db_block]
  set pins {}
  set sinks {}
  set macros {}
  set nets [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      lappend pins $name
      if {[$master isBlock]} {
        lappend macros $name
      } elseif {[$master isSequential] && ![string match sg13g2_slgcp* [$master getName]]} {
        lappend sinks $name
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pins "[$inst getName]/[[$output getMTerm] getName]"
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $pins $sinks $macros]
}

proc arrivals {names} {
  set values {}
  foreach name $names {
    set time [lindex [get_property [get_pins $name] arrival_max_rise] 0]
    if {$time ne "" && $time ne "INF" && $time ne "-INF"} {
      lappend values $time
    }
  }
  return $values
}

set summary [open $::env(CLOCK_REPORT).$scene w]
set table [open $::env(CLOCK_REPORT).$scene.tsv w]
puts $table "scene\tclock\tpin\tslew_ns"
set limit [expr {[dict exists $::clock_slew_limit $mode] ? [dict get $::clock_slew_limit $mode] : ""}]
set over 0
foreach clock $::env(CLOCK_PORTS) {
  lassign [walk_tree $clock] pins sinks macros
  puts "clock report: $clock has [llength $pins] tree pins, [llength $sinks] registers, [llength $macros] macro pins"

  # Insertion delay and skew at the registers, and the early macro clocks
  set times [arrivals $sinks]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set macro_times [arrivals $macros]
  set macro_range none
  if {[llength $macro_times] > 0} {
    set macro_range [format "%.3f to %.3f" [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
  }

  # Slew at every tree pin
  set worst 0.0
  set worst_pin ""
  set failing 0
  foreach pin $pins {
    set slew [get_property [get_pins $pin] slew_max]
    if {$slew eq "" || $slew eq "INF"} continue
    puts $table "$scene\t$clock\t$pin\t[format %.4f $slew]"
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin
    }
    if {$limit ne "" && $slew > $limit} {
      incr failing
    }
  }
  incr over $failing
  set line [format "%-11s %-8s insertion %.3f / %.3f / %.3f ns (min / mean / max), skew %.3f ns, macros %s ns, worst slew %.3f ns at %s, limit %s, over %d" \
    $scene $clock $low $mean $high [expr {$high - $low}] $macro_range $worst $worst_pin \
    [expr {$limit eq "" ? "none" : $limit}] $failing]
  puts $summary $line
  puts "clock report: $line"

  # List each macro clock against the register mean
  foreach pin $macros time $macro_times {
    if {![string match *_BIST_CLK $pin]} {
      set line [format "%-11s %-8s macro %-30s clock %.3f ns, %.3f ns before the register mean" \
        $scene $clock $pin $time [expr {$mean - $time}]]
      puts $summary $line
      puts "clock report: $line"
    }
  }
}
close $table
close $summary
if {$over > 0} {
  error "clock report: $over clock tree pins over the slew limit in $scene"
}
puts "clock report: $scene done"
