# Spare cells of release 3.0

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] slice_slots.tcl]

set db [ord::get_db]
set prefix $::env(SPARE_PREFIX)
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set core [$block getCoreArea]
set row_height [expr {round(3.78 * $dbu)}]
set site [expr {round(0.48 * $dbu)}]

# The cluster's cells, by role and master
set mix {}
foreach item $::env(SPARE_MIX) {
  lassign [split $item :] role master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  lappend mix [list $role $master]
}
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
set tie_pin $::env(SPARE_TIE_PIN)
set fanout $::env(SPARE_TIE_FANOUT)
set inputs 0
foreach entry $mix {
  foreach mterm [[lindex $entry 1] getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
}
set ties [expr {($inputs + $fanout - 1) / $fanout}]
set width [expr {$ties * [$tie_master getWidth]}]
foreach entry $mix {
  incr width [[lindex $entry 1] getWidth]
}

# Find the bank channels
# They are the soft blockages that start at the core's west edge. With SPARE_IN_CHANNELS a cluster may stand in one,
# on its middle rows; the other blockages (macro halos, blocked rows, the wire band) stay closed to spares.
set channels {}
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$blockage isSoft] && [$box xMin] == [$core xMin] && $::env(SPARE_IN_CHANNELS)} {
    lappend channels $corners
  } else {
    lappend keepouts $corners
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Keep the spares out of each slice's rows as a whole
# The registers of a slice stand in bit order with their wires between them, and the input gates of the read
# registers take the rows beyond them. Each bank's slots are one zone, widened by SPARE_SLICE_CLEARANCE rows, so
# that the middle of each channel stays free.
set zones {}
set flop_width [[$db findMaster sg13g2_sdfrbpq_1] getWidth]
set clearance [expr {$::env(SPARE_SLICE_CLEARANCE) * $row_height}]
foreach slot [slice_slots] {
  lassign $slot name group bit x y
  set kind [lindex [split $group .] 0]
  set margin 0
  if {$kind in {bin_read bin_write}} {
    set kind $group
    set margin $clearance
  }
  set box [list $x [expr {$y - $margin}] [expr {$x + $flop_width}] [expr {$y + $row_height + $margin}]]
  if {[dict exists $zones $kind]} {
    lassign [dict get $zones $kind] x0 y0 x1 y1
    set box [list [expr {min($x0, [lindex $box 0])}] [expr {min($y0, [lindex $box 1])}] \
      [expr {max($x1, [lindex $box 2])}] [expr {max($y1, [lindex $box 3])}]]
  }
  dict set zones $kind $box
}
dict for {kind box} $zones {
  lappend keepouts $box
  puts [format "spares: no spare among the %s slots, x %.2f to %.2f um, y %.2f to %.2f um" $kind \
    {*}[lmap value [list [lindex $box 0] [lindex $box 2] [lindex $box 1] [lindex $box 3]] {ord::dbu_to_microns $value}]]
}

proc free {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

# Index the rows by their bottom edge
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] $row]
}
proc row_at {x0 y0 x1} {
  if {[dict exists $::rows_at $y0]} {
    foreach entry [dict get $::rows_at $y0] {
      lassign $entry left right row
      if {$left <= $x0 && $right >= $x1} {
        return $row
      }
    }
  }
  return NULL
}

# Find the free spot nearest a grid point, within half a pitch
# A grid point on a macro, a channel or the wire band moves to the nearest rows where cells may stand, such as the
# rows under channel C or beside the delay line. One with no such spot within half a pitch is left out.
set reach [expr {$pitch / 2}]
set step [expr {10 * $site}]
set offsets {}
for {set dy [expr {-($reach / $row_height)}]} {$dy <= $reach / $row_height} {incr dy} {
  for {set dx [expr {-($reach / $step)}]} {$dx <= $reach / $step} {incr dx} {
    set distance [expr {abs($dx) * $step + abs($dy) * $row_height}]
    if {$distance <= $reach} {
      lappend offsets [list $distance [expr {$dx * $step}] [expr {$dy * $row_height}]]
    }
  }
}
set offsets [lsort -integer -index 0 $offsets]
proc find_spot {x y} {
  set core [$::block getCoreArea]
  foreach channel $::channels {
    lassign $channel cx0 cy0 cx1 cy1
    if {$x >= $cx0 && $x < $cx1 && $y >= $cy0 && $y < $cy1} {
      set y [expr {($cy0 + $cy1) / 2}]
      lappend ::in_channels [format "(%.0f, %.0f)" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $::row_height) * $::row_height}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $::site) * $::site - ($::width / 2 / $::site) * $::site}]
  set near {}
  foreach box $::keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x + $::width + $::reach && $bx1 > $x - $::reach && $by0 < $y + $::row_height + $::reach && $by1 > $y - $::reach} {
      lappend near $box
    }
  }
  foreach offset $::offsets {
    lassign $offset distance dx dy
    set x0 [expr {$x + $dx}]
    set y0 [expr {$y + $dy}]
    set x1 [expr {$x0 + $::width}]
    set row [row_at $x0 $y0 $x1]
    if {$row ne "NULL" && [free $x0 $y0 $x1 [expr {$y0 + $::row_height}] $near]} {
      return [list $x0 $y0 $row $distance]
    }
  }
  return {}
}

# Build one cluster at a spot
proc build_cluster {name x y row} {
  set orient [$row getOrient]
  set cells {}
  set loads {}
  set nets {}
  foreach entry $::mix {
    lassign $entry role master
    set inst [odb::dbInst_create $::block $master "$name$role"]
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
  }
  set position 0
  for {set tie 0} {$tie < $::ties} {incr tie} {
    set inst [odb::dbInst_create $::block $::tie_master "${name}tie$tie"]
    set net [odb::dbNet_create $::block "${name}low$tie"]
    [$inst findITerm $::tie_pin] connect $net
    foreach iterm [lrange $loads $position [expr {$position + $::fanout - 1}]] {
      $iterm connect $net
    }
    incr position $::fanout
    lappend nets $net
    # The first tie cell leads the row and the others close it
    if {$tie == 0} {
      set cells [linsert $cells 0 $inst]
    } else {
      lappend cells $inst
    }
  }
  # Hold the gates, tie cells and tie nets once they are connected
  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
    if {![string match *flop [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
  return [llength $cells]
}

# Lay the grid over the core, half a pitch in from its corner
set in_channels {}
set clusters 0
set cells 0
set skipped {}
set moved {}
set columns [expr {([$core dx] - $pitch / 2) / $pitch + 1}]
set rows [expr {([$core dy] - $pitch / 2) / $pitch + 1}]
for {set j 0} {$j < $rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {[$core xMin] + $pitch / 2 + $i * $pitch}]
    set y [expr {[$core yMin] + $pitch / 2 + $j * $pitch}]
    set spot [find_spot $x $y]
    if {$spot eq {}} {
      lappend skipped "($i,$j)"
      continue
    }
    lassign $spot x0 y0 row distance
    incr cells [build_cluster "${prefix}${i}_${j}_" $x0 $y0 $row]
    incr clusters
    if {$distance > 0} {
      lappend moved [format "(%d,%d) %.1f um" $i $j [ord::dbu_to_microns $distance]]
    }
  }
}
global_connect

puts [format "spares: %d clusters of %d cells on a %.2f um grid of %d x %d points, %d cells in all" \
  $clusters [expr {[llength $mix] + $ties}] [ord::dbu_to_microns $pitch] $columns $rows $cells]
puts "spares: [llength $moved] clusters moved off their grid points to free rows: [join $moved {, }]"
puts "spares: [llength $in_channels] grid points on bank channels, placed on the channel's middle row: [join $in_channels {, }]"
puts "spares: [llength $skipped] grid points have no free spot within half a pitch: [join $skipped { }]"
puts "spares: $inputs inputs a cluster on $ties tie cells of $::env(SPARE_TIE_CELL)"

save_stage spares
