# Metal-only ECO on the routed layout, on its spare cells

source [file join [file dirname [info script]] open_corners.tcl]
source $::env(PNR_TRIAL_HOOKS)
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

# Route the touched nets and nothing else
# The router moves a neighbour's wires where they block a spare's pins. Each round holds the nets that the rounds
# before moved, as special nets whose wires the router keeps as they are, and the round is taken back and routed
# again. The held nets become plain nets again, with their wires untouched.
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set walker [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set boxes {}
  $walker begin $wire
  while {[$walker next $shape]} {
    set box [$shape getBox]
    lappend boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return $boxes
}
proc hold_net {net} {
  $net setSpecial
  return {}
}
set signatures {}
foreach net [$block getNets] {
  if {[lsearch -exact $touched [string map {\\ {}} [$net getName]]] < 0 && ![$net isSpecial]} {
    dict set signatures [$net getName] [wire_signature $net]
  }
}
set_thread_count $::env(DETAIL_ROUTE_THREADS)
set report $::env(STAGE_DIR)/eco.drc.rpt
set held {}
for {set round 1} {1} {incr round} {
  pnr_trial_begin
  foreach name $held {
    hold_net [$block findNet $name]
  }
  detailed_route -output_drc $report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -or_seed $::env(DETAIL_ROUTE_SEED) -verbose 1
  set moved {}
  dict for {name signature} $signatures {
    if {$name ni $held && [wire_signature [$block findNet $name]] ne $signature} {
      lappend moved $name
    }
  }
  puts "eco: round $round holds [llength $held] nets, and the router moved [llength $moved] others: [join $moved {, }]"
  if {[llength $moved] == 0} {
    pnr_trial_keep
    foreach name $held {
      [$block findNet $name] clearSpecial
    }
    break
  }
  if {$round == $::env(ECO_HOLD_ROUNDS)} {
    error "eco: the router still moves other nets after $round rounds"
  }
  pnr_trial_undo
  lappend held {*}$moved
}
set handle [open $::env(STAGE_DIR)/eco.held.txt w]
puts $handle [join $held \n]
close $handle
set violations [report_markers $report]
puts "eco: $violations router violations, report $report"
if {$violations > 0} {
  error "eco: the router left $violations violations"
}
if {[cell_snapshot] ne $before} {
  error "eco: routing changed the cells"
}

save_stage eco
