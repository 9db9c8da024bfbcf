# Global route of release 3.0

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
set_dont_use $::env(DONT_USE_CELLS)

# Take sign-off's resistance for every cut
foreach item $::env(VIA_RESISTANCE) {
  lassign [split $item :] layer ohms
  set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}

# Keep signals and clocks on Metal2 to Metal5
# TopMetal1 carries the grid alone and TopMetal2 belongs to the modem top.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Leave room on the lower layers for the detailed router
# Metal2 holds the pin access of every cell, so it gets the largest cut.
set_global_routing_layer_adjustment Metal2 $::env(V3_GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
# The bank channels and the strip west of the column take the same cuts as the logic. A region cut of the
# channels' own left the gcells on its edges with almost no capacity, and a closed strip sent every net
# between channels past the east corners of the column. Those two held most of the overflow.

# Route, keeping the congestion of the last round
set congestion $::env(STAGE_DIR)/global_route.congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose

# Stop on overflow and say where it lies
# The markers are summed over tiles of 100 um, and each tile is named by the macro it lies beside.
set overflow [report_markers $congestion]
puts "global_route: $overflow congested gcells, report $congestion"
if {$overflow > 0} {
  set handle [open $congestion]
  set text [read $handle]
  close $handle
  set tiles {}
  foreach line [split $text \n] {
    regexp {violation type: (\w+)} $line -> kind
    regexp {congestion:(\d+)} $line -> excess
    if {[regexp {bbox = \(([\d.]+), ([\d.]+)\)} $line -> x y]} {
      dict incr tiles [list [expr {int($x / 100) * 100}] [expr {int($y / 100) * 100}] $kind] $excess
    }
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$inst getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]]
    }
  }
  set summary [open $::env(STAGE_DIR)/global_route.hotspots.txt w]
  foreach {tile excess} [lrange [lsort -stride 2 -index 1 -integer -decreasing $tiles] 0 39] {
    lassign $tile x y kind
    set near {}
    foreach macro $macros {
      lassign $macro name x0 y0 x1 y1
      if {$y0 < $y + 100 && $y1 > $y && $x0 < $x + 100 && $x1 > $x} {
        lappend near $name
      }
    }
    set line [format "%-10s tile x %4d..%4d y %4d..%4d um  excess %5d tracks  macros %s" $kind $x [expr {$x + 100}] $y [expr {$y + 100}] $excess [join $near ", "]]
    puts $summary $line
    puts "global_route: $line"
  }
  close $summary
  save_stage global_route_congested
  error "global_route: overflow left in $overflow gcells, see $::env(STAGE_DIR)/global_route.hotspots.txt"
}

# Protect the long nets against antenna charge
set diodes [repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)]
puts "global_route: $diodes antenna diodes"
detailed_placement
check_placement -verbose
global_connect

# Time the global routes and repair what they broke
estimate_parasitics -global_routing
puts "global_route: before repair"
report_scenes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Size down where the slack allows
# Each register's clock pin gets a setup uncertainty of the detour that its farthest spare type needs from the
# drivers of its data pins, and at least SETUP_GOAL, so that no endpoint gives up the slack of a metal-only change.
# POWER_RECOVERY_MARGIN on top covers what the routed wires take, since the sizing stops at the bound on global
# routes; a register with less slack than that keeps what it has. On global routes the sizing keeps 1% of the period
# in hand and gives nothing while the worst endpoint is nearer its bound, so each starts 0.1 ns above its bound at
# least. The uncertainties go once the sizing is done.
if {$::env(POWER_RECOVERY) > 0} {
  set spares {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $::env(SPARE_PREFIX)* $name]} continue
    set kind [regsub {[0-9]+$} [lindex [split $name _] end] {}]
    if {$kind in {tie low}} continue
    set box [$inst getBBox]
    dict lappend spares $kind [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  proc detour_ns {distance} {
    set um [ord::dbu_to_microns $distance]
    expr {0.107 + (4.33 + 9.07) * 0.173e-3 * $um + 2.07e-3 * 0.173e-3 * $um * $um}
  }
  proc farthest_spare {x y} {
    set far 0
    dict for {kind places} $::spares {
      set near 1e12
      foreach place $places {
        set near [expr {min($near, abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]))}]
      }
      set far [expr {max($far, $near)}]
    }
    return $far
  }
  set needs {}
  set worst_need 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} continue
    if {![$master isBlock] && ![$master isSequential]} continue
    set clocks {}
    set data {}
    set need $::env(SETUP_GOAL)
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getSigType] eq "CLOCK" || [string match *CLK [$mterm getName]]} {
        lappend clocks $iterm
        continue
      }
      if {[$mterm getName] in {SCD SCE}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        lassign [$iterm getAvgXY] found x y
      } elseif {[[[$driver getInst] getMaster] isBlock]} {
        lassign [$driver getAvgXY] found x y
      } else {
        set box [[$driver getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend data [sta::db_to_sta_pin $iterm]
      set need [expr {max($need, [detour_ns [farthest_spare $x $y]])}]
    }
    set worst INF
    foreach pin $data {
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
        set worst $slack
      }
    }
    set bound [expr {$need + $::env(POWER_RECOVERY_MARGIN)}]
    if {$worst ne "INF"} {
      set bound [expr {min($bound, max($worst - 0.1, 0.0))}]
    }
    foreach iterm $clocks {
      set pin [sta::db_to_sta_pin $iterm]
      set clock [get_property $pin clocks]
      if {![llength $clock]} continue
      lappend needs $pin [get_name [lindex $clock 0]] $bound [lindex $data 0]
    }
    set worst_need [expr {max($worst_need, $need)}]
  }

  # Measure each clock's own setup uncertainty, since a pin's uncertainty takes its place
  set own {}
  foreach {pin clock need data_pin} $needs {
    if {[dict exists $own $clock] || $data_pin eq ""} continue
    set before [get_property $data_pin slack_max]
    if {$before eq "INF"} continue
    set_clock_uncertainty -setup 1.0 $pin
    dict set own $clock [expr {[get_property $data_pin slack_max] - $before + 1.0}]
    unset_clock_uncertainty -setup $pin
    puts [format "global_route: %s has a setup uncertainty of %.3f ns" $clock [dict get $own $clock]]
  }
  foreach mode $::env(TIMING_MODES) {
    set_mode $mode
    foreach {pin clock need data_pin} $needs {
      if {[dict exists $own $clock]} {
        set_clock_uncertainty -setup [expr {[dict get $own $clock] + $need}] $pin
      }
    }
  }
  set_mode [lindex $::env(TIMING_MODES) 0]
  puts [format "global_route: %d clock pins keep their detour, at most %.3f ns" [expr {[llength $needs] / 4}] $worst_need]
  report_scenes
  set area_before [rsz::design_area]
  repair_timing -recover_power $::env(POWER_RECOVERY) -setup_margin 0
  puts [format "global_route: power recovery took the cell area from %.0f to %.0f um2" \
    [expr {$area_before * 1e12}] [expr {[rsz::design_area] * 1e12}]]
  report_scenes
  foreach mode $::env(TIMING_MODES) {
    set_mode $mode
    foreach {pin clock need data_pin} $needs {
      unset_clock_uncertainty -setup $pin
    }
  }
  set_mode [lindex $::env(TIMING_MODES) 0]
  repair_design
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}

detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
puts "global_route: after repair"
report_scenes $::env(STAGE_DIR)/global_route.timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_guides $::env(STAGE_DIR)/global_route.guide
save_stage global_route
