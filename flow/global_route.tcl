# Global route

source [file join [file dirname [info script]] open_corners.tcl]
set ::clock_tree_built 1
read_modes
set_dont_use $::env(DONT_USE_CELLS)

# Keep signals and clocks on Metal2 to Metal5
# TopMetal1 carries the grid alone and TopMetal2 belongs to the modem top.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Leave room on the lower layers for the detailed router
# Metal2 holds the pin access of every cell, so it gets the largest cut.
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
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
