# Metal-only ECO on the routed layout, on its spare cells

source [file join [file dirname [info script]] open_corners.tcl]
set ::clock_tree_built 1
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
define_process_corner -ext_model_index 0 nominal

# Every cell, with its master and place, before the change
proc cell_snapshot {} {
  set cells {}
  foreach inst [$::block getInsts] {
    lassign [$inst getLocation] x y
    dict set cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  return $cells
}
set before [cell_snapshot]

# The nets that the change touches
set handle [open $::env(ECO_NETS)]
set touched {}
foreach line [split [read $handle] \n] {
  if {$line ne "" && ![string match "#*" $line]} {
    lappend touched $line
  }
}
close $handle

# The spare cells that the change uses, and their clusters' tie cells, are released for the edit and held again after
set handle [open $::env(ECO_USED)]
set used {}
foreach line [split [read $handle] \n] {
  if {$line ne "" && ![string match "#*" $line]} {
    lappend used [lindex $line 0]
  }
}
close $handle
set held {}
foreach name $used {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: spare $name is not in the layout"
  }
  lappend held $inst
  regexp {^(.*_)[a-z]+[0-9]*$} $name -> cluster
  foreach other [$block getInsts] {
    if {[string match "${cluster}tie*" [$other getName]] && $other ni $held} {
      lappend held $other
    }
  }
}
set held_nets {}
foreach inst $held {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch] && $net ni $held_nets} {
      lappend held_nets $net
    }
  }
}
foreach inst $held { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }

# Connect the spare cells
global_route -start_incremental
source $::env(ECO_COMMANDS)
global_connect
foreach inst $held { $inst setDoNotTouch 1 }
foreach net $held_nets {
  if {[$block findNet [$net getName]] ne "NULL"} { $net setDoNotTouch 1 }
}
set after [cell_snapshot]
if {$after ne $before} {
  set differ 0
  dict for {name cell} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $cell} {
      puts "eco: $name changed: [expr {[dict exists $before $name] ? [dict get $before $name] : {new}}] -> $cell"
      incr differ
    }
  }
  error "eco: $differ cells were added, moved, resized or removed"
}
puts "eco: [dict size $after] cells, none added, moved, resized or removed"

# Route the touched nets again, and nothing else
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
puts "eco: [llength $touched] nets to route"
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
if {[cell_snapshot] ne $before} {
  error "eco: routing changed the cells"
}

# Time the changed layout with the change's own constraints
foreach mode $::env(TIMING_MODES) {
  read_sdc -mode $mode constraints/$mode.sdc
  read_sdc -mode $mode $::env(ECO_SDC)
}
foreach mode $::env(TIMING_MODES) {
  foreach corner $::corners {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
  }
}
set_mode [lindex $::env(TIMING_MODES) 0]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts "eco: after the change"
report_scenes $::env(STAGE_DIR)/eco.after.txt

# Paths through the spare cells that the change uses, in every scene
set paths [open $::env(STAGE_DIR)/eco.paths.txt w]
set worst {}
foreach mode $::env(TIMING_MODES) {
  foreach corner $::corners {
    set scene ${mode}_$corner
    foreach name $used {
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
  error "eco: no constrained path runs through the spare cells"
}
puts "eco: paths through the spare cells, worst [dict get $worst setup] ns setup and [dict get $worst hold] ns hold"
if {[dict get $worst setup] < 0 || [dict get $worst hold] < 0} {
  error "eco: a path through the spare cells misses timing"
}

save_stage eco
