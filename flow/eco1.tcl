# Functional ECO on the routed layout

source [file join [file dirname [info script]] open_corners.tcl]
set ::clock_tree_built 1
read_modes
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
define_process_corner -ext_model_index 0 nominal

# Time the routed layout before the change
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts "eco: before the change"
report_scenes $::env(STAGE_DIR)/eco.before.txt

# Read the nets that the change touches
set commands [open $::env(ECO_COMMANDS)]
set text [read $commands]
close $commands
set touched {}
foreach {line net} [regexp -all -inline -line {^(?:make_net|connect_pin|disconnect_pin)\s+\{?([^\s\}]+)\}?} $text] {
  if {$net ni $touched} {
    lappend touched $net
  }
}
set old_cells [llength [$block getInsts]]

# Make the netlist change
global_route -start_incremental
source $::env(ECO_COMMANDS)
global_connect
set new_cells [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] "$::env(ECO_PREFIX)_cell*"]
puts "eco: [llength $new_cells] cells added, [expr {[llength [$block getInsts]] - $old_cells}] in the block's count"

# Gather the runs of filler in each row
# The layout has no spare cells and no free sites, so each new cell takes the place of filler cells, which are the
# only cells that it may displace.
set fillers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set runs {}
dict for {y cells} $fillers {
  set start ""
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x0 x1 inst
    if {$start ne "" && $x0 == $end} {
      set end $x1
      lappend members $inst
    } else {
      if {$start ne ""} {
        lappend runs [list $y $start $end $members]
      }
      set start $x0
      set end $x1
      set members [list $inst]
    }
  }
  lappend runs [list $y $start $end $members]
}

# Put each new cell in the nearest run of filler beside the anchor
set anchor [[$block findInst $::env(ECO_ANCHOR)] getBBox]
set anchor_x [$anchor xMin]
set anchor_y [$anchor yMin]
set site [expr {round(0.48 * $dbu)}]
set taken {}
foreach name $new_cells {
  set inst [$block findInst $name]
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach run $runs {
    lassign $run y start end members
    if {[lsearch -exact $taken "$y $start"] >= 0 || $end - $start < $width} {
      continue
    }
    set x [expr {max($start, min($end - $width, $start + (($anchor_x - $start) / $site) * $site))}]
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x $y $members $start]
    }
  }
  if {$best eq ""} {
    error "eco: no run of filler can take $name"
  }
  lassign $best distance x y members start
  lappend taken "$y $start"
  set orient ""
  set removed {}
  foreach filler $members {
    set box [$filler getBBox]
    if {[$box xMax] > $x && [$box xMin] < $x + $width} {
      set orient [$filler getOrient]
      lappend removed [$filler getName]
      odb::dbInst_destroy $filler
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "eco: %s placed at (%.2f, %.2f) %s, %.2f um from %s, in place of %s" $name \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient [expr {double($distance) / $dbu}] \
    $::env(ECO_ANCHOR) [join $removed ", "]]
}
check_placement -verbose

# Route the changed nets again
# Each touched net loses its wires, since a pin that left it would otherwise keep a wire that now shorts another net.
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name is not in the layout"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched] nets to route: [join $touched {, }]"
global_route -end_incremental
set_thread_count $::env(DETAIL_ROUTE_THREADS)
set report $::env(STAGE_DIR)/eco.drc.rpt
detailed_route -output_drc $report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -or_seed $::env(DETAIL_ROUTE_SEED) -verbose 1
set violations [report_markers $report]
puts "eco: $violations router violations, report $report"
if {$violations > 0} {
  error "eco: the router left $violations violations"
}

# Time the changed layout
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts "eco: after the change"
report_scenes $::env(STAGE_DIR)/eco.after.txt

# Report the paths through the new cells in every scene
set paths [open $::env(STAGE_DIR)/eco.paths.txt w]
set worst {}
foreach mode $::env(TIMING_MODES) {
  foreach corner $::corners {
    set scene ${mode}_$corner
    foreach name $new_cells {
      foreach {kind delay} {setup max hold min} {
        set path [find_timing_paths -path_delay $delay -through [get_pins $name/*] -scenes $scene]
        if {[llength $path] == 0} {
          puts $paths "$scene $kind $name: no constrained path"
          continue
        }
        set slack [get_property [lindex $path 0] slack]
        puts $paths [format "%s %s %s: slack %.3f ns" $scene $kind $name $slack]
        if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} {
          dict set worst $kind $slack
        }
      }
    }
  }
}
close $paths
if {![dict exists $worst setup] || ![dict exists $worst hold]} {
  error "eco: no constrained path runs through the new cells"
}
puts "eco: paths through the new cells, worst [dict get $worst setup] ns setup and [dict get $worst hold] ns hold"
if {[dict get $worst setup] < 0 || [dict get $worst hold] < 0} {
  error "eco: a path through the new cells misses timing"
}

save_stage eco
