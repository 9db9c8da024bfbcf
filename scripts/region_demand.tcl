# Wire demand by region of a globally routed layout
# Reads a database that holds global routing's guides (REGION_ODB) and writes REGION_OUT with:
# - for each region (the three bank channels, the wire band east of the column, the north strip under the RE
#   macros and the gap between them, the strip round the delay line, and the boxes that hold most of the lanes' and
#   of u_nsss's cells), on each routing layer, the guides' demand and the tracks that cross the region: demand is the
#   guide length on the layer inside the region divided by the region's length along the layer, the mean number of
#   wires side by side; tracks are the layer's tracks across the region less those under supply wires of the layer;
# - for each bank channel, the nets whose Metal3 or Metal5 guides cross the channel's east end (the column's east
#   edge) against the tracks of that layer in the channel's height;
# - for each TopMetal1 strap, with pairs closer than REGION_PAIR_GAP um marked, the Metal2 and Metal4 tracks of each
#   gcell under it that no supply via stack in that gcell covers: least, median and the gcells under two thirds.
# The tracks are counted from the database's geometry, not read from the router, which also scales each layer by its
# adjustment. It fails when the database has no guides or no banks.

read_db $::env(REGION_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set out [open $::env(REGION_OUT) w]
proc um {v} { return [format %.1f [expr {$v / double($::dbu)}]] }

# Macros
set banks {}
set res {}
set dline ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_1P_512x64_* $master]} { lappend banks [$inst getBBox] }
  if {[string match RM_IHPSG13_1P_512x32_* $master]} { lappend res [$inst getBBox] }
  if {[string match RM_IHPSG13_2P_256x32_* $master]} { set dline [$inst getBBox] }
}
if {[llength $banks] != 5 || [llength $res] != 2 || $dline eq ""} { error "region demand: macros not found" }
set banks [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $banks]
set res [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $res]
set core [$block getCoreArea]
set column_left [[lindex $banks 0] xMin]
set column_right [[lindex $banks 0] xMax]
set row [expr {round(3.78 * $dbu)}]
set channel_c [expr {round($::env(MACRO_CHANNEL_C) * $dbu / $row) * $row}]

# Regions: name left bottom right top (dbu)
set regions {}
lappend regions [list "channel C" $column_left [expr {[[lindex $banks 0] yMin] - $channel_c}] $column_right [[lindex $banks 0] yMin]]
lappend regions [list "channel B" $column_left [[lindex $banks 1] yMax] $column_right [[lindex $banks 2] yMin]]
lappend regions [list "channel A" $column_left [[lindex $banks 3] yMax] $column_right [[lindex $banks 4] yMin]]
set band [expr {round($::env(COLUMN_BAND_WIDTH) * $dbu)}]
lappend regions [list "wire band" $column_right [lindex [lindex $regions 0] 2] [expr {$column_right + $band}] [[lindex $banks 4] yMax]]
set strip [expr {round(60 * $dbu)}]
lappend regions [list "north strip under u_re0 and u_re1" [[lindex $res 0] xMin] [expr {[[lindex $res 0] yMin] - $strip}] [[lindex $res 1] xMax] [[lindex $res 0] yMin]]
lappend regions [list "gap between u_re0 and u_re1" [[lindex $res 0] xMax] [expr {[[lindex $res 0] yMin] - round(30 * $dbu)}] [[lindex $res 1] xMin] [[lindex $res 0] yMax]]
lappend regions [list "strip round u_dline" [expr {[$dline xMin] - round(30 * $dbu)}] [$dline yMin] [expr {[$dline xMax] + round(30 * $dbu)}] [expr {[$dline yMax] + $strip}]]

# The boxes that hold the middle 80% of a unit's cells in x and in y
proc unit_box {pattern} {
  set xs {}; set ys {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      lappend xs $x; lappend ys $y
    }
  }
  if {[llength $xs] < 10} { error "region demand: no cells match $pattern" }
  set xs [lsort -integer $xs]; set ys [lsort -integer $ys]
  set n [llength $xs]
  return [list [lindex $xs [expr {$n / 10}]] [lindex $ys [expr {$n / 10}]] [lindex $xs [expr {$n * 9 / 10}]] [lindex $ys [expr {$n * 9 / 10}]]]
}
lappend regions [concat [list "lanes (middle 80% of g_lane cells)"] [unit_box {g_lane*}]]
lappend regions [concat [list "broadcast (middle 80% of u_nsss cells)"] [unit_box {u_nsss.*}]]

# Guides and supply wires by layer
set layers {Metal2 Metal3 Metal4 Metal5}
set guides [dict create]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni $layers} continue
    set box [$guide getBox]
    dict lappend guides $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
    incr count
  }
}
if {$count == 0} { error "region demand: $::env(REGION_ODB) holds no guides" }
set supply [dict create]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $layers} continue
      dict lappend supply $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
# Track coordinates of a layer: the positions across its direction
proc tracks {layer} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  if {[[$::tech findLayer $layer] getDirection] eq "HORIZONTAL"} { return [$grid getGridY] }
  return [$grid getGridX]
}
foreach layer $layers { set track($layer) [tracks $layer] }

proc region_figures {layer left bottom right top} {
  set horizontal [expr {[[$::tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
  set length [expr {$horizontal ? $right - $left : $top - $bottom}]
  set sum 0.0
  foreach g [expr {[dict exists $::guides $layer] ? [dict get $::guides $layer] : {}}] {
    lassign $g x0 y0 x1 y1
    set ox [expr {min($x1, $right) - max($x0, $left)}]
    set oy [expr {min($y1, $top) - max($y0, $bottom)}]
    if {$ox <= 0 || $oy <= 0} continue
    # a guide covers whole gcells; along the layer it counts its length, across it one wire per gcell row or column
    set sum [expr {$sum + ($horizontal ? $ox : $oy)}]
  }
  set demand [expr {$sum / double($length)}]
  # tracks across the region, less those under a supply wire of the layer over at least half the region's length
  set free 0
  foreach t $::track($layer) {
    if {$horizontal ? ($t < $bottom || $t > $top) : ($t < $left || $t > $right)} continue
    set covered 0
    foreach s [expr {[dict exists $::supply $layer] ? [dict get $::supply $layer] : {}}] {
      lassign $s x0 y0 x1 y1
      if {$horizontal} {
        if {$t >= $y0 && $t <= $y1 && min($x1, $right) - max($x0, $left) > $length / 2} { set covered 1; break }
      } else {
        if {$t >= $x0 && $t <= $x1 && min($y1, $top) - max($y0, $bottom) > $length / 2} { set covered 1; break }
      }
    }
    if {!$covered} { incr free }
  }
  return [list $demand $free]
}

puts $out "# wire demand by region of $::env(REGION_ODB) (global routing's guides; tracks from the database's geometry)"
puts $out [format "%-42s %-26s %-8s %8s %8s %7s" region box_um layer demand tracks usage]
foreach region $regions {
  lassign $region name left bottom right top
  foreach layer $layers {
    lassign [region_figures $layer $left $bottom $right $top] demand free
    set usage [expr {$free > 0 ? 100.0 * $demand / $free : 0.0}]
    puts $out [format "%-42s %-26s %-8s %8.1f %8d %6.1f%%" $name "[um $left],[um $bottom]-[um $right],[um $top]" $layer $demand $free $usage]
  }
}

# Nets across each channel's east end
puts $out ""
puts $out "# nets whose guides cross the east end of each bank channel (x = column's east edge)"
foreach region [lrange $regions 0 2] {
  lassign $region name left bottom right top
  foreach layer {Metal3 Metal5} {
    set nets [dict create]
    foreach g [dict get $guides $layer] {
      lassign $g x0 y0 x1 y1 net
      if {$x0 < $column_right && $x1 > $column_right && $y1 > $bottom && $y0 < $top} { dict set nets $net 1 }
    }
    set free 0
    foreach t $track($layer) { if {$t > $bottom && $t < $top} { incr free } }
    puts $out [format "%-10s %-8s height %7s um  nets %5d  tracks %5d" $name $layer [um [expr {$top - $bottom}]] [dict size $nets] $free]
  }
}

# Vertical tracks under the TopMetal1 straps
set straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal1" || [$shape getDY] <= [$shape getDX]} continue
      lappend straps [list [$shape xMin] [$shape xMax] $name]
    }
  }
}
set straps [lsort -integer -index 0 $straps]
set gcell_x [[$block getGCellGrid] getGridX]
# via stack pads of a layer: boxes of the supply vias that have the layer at their bottom or top
proc stack_boxes {layer} {
  set boxes {}
  foreach name {VDD VSS} {
    foreach swire [[$::block findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} continue
        set via [$shape getBlockVia]
        if {$via eq "NULL"} { set via [$shape getTechVia] }
        if {$via eq "NULL"} continue
        if {[[$via getBottomLayer] getName] eq $layer || [[$via getTopLayer] getName] eq $layer} {
          lappend boxes [list [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]]
        }
      }
    }
  }
  return $boxes
}
foreach layer {Metal2 Metal4} { set stacks($layer) [stack_boxes $layer] }
proc free_tracks {layer boxes left right} {
  set free 0; set all 0
  foreach t $::track($layer) {
    if {$t < $left || $t >= $right} continue
    incr all
    set covered 0
    foreach b $boxes { if {$t >= [lindex $b 0] && $t <= [lindex $b 1]} { set covered 1; break } }
    if {!$covered} { incr free }
  }
  return [list $free $all]
}
proc gcell_column {x} {
  set left 0
  foreach g $::gcell_x { if {$g > $x} { return [list $left $g] }; set left $g }
  return [list $left $x]
}
set gcell_y [[$block getGCellGrid] getGridY]
puts $out ""
puts $out "# Vertical tracks (Metal2 and Metal4 together) of each gcell under a TopMetal1 strap that no supply via stack in"
puts $out "# that gcell covers: the least over the strap's gcells in the core, the median, and the gcells under two thirds"
puts $out "# of all their tracks. Pairs closer than $::env(REGION_PAIR_GAP) um are marked."
set gap [expr {round($::env(REGION_PAIR_GAP) * $dbu)}]
set previous ""
set worst_strap 1.0
foreach strap $straps {
  lassign $strap x0 x1 name
  lassign [gcell_column [expr {($x0 + $x1) / 2}]] g0 g1
  set near2 {}; set near4 {}
  foreach b $stacks(Metal2) { if {[lindex $b 1] >= $g0 && [lindex $b 0] < $g1} { lappend near2 $b } }
  foreach b $stacks(Metal4) { if {[lindex $b 1] >= $g0 && [lindex $b 0] < $g1} { lappend near4 $b } }
  set values {}
  set under 0
  set all_tracks 0
  for {set i 0} {$i < [llength $gcell_y] - 1} {incr i} {
    set r0 [lindex $gcell_y $i]; set r1 [lindex $gcell_y [expr {$i + 1}]]
    if {$r0 < [$core yMin] || $r1 > [$core yMax]} continue
    set in2 {}; set in4 {}
    foreach b $near2 { if {[lindex $b 3] >= $r0 && [lindex $b 2] < $r1} { lappend in2 $b } }
    foreach b $near4 { if {[lindex $b 3] >= $r0 && [lindex $b 2] < $r1} { lappend in4 $b } }
    lassign [free_tracks Metal2 $in2 $g0 $g1] f2 a2
    lassign [free_tracks Metal4 $in4 $g0 $g1] f4 a4
    set all_tracks [expr {$a2 + $a4}]
    lappend values [expr {$f2 + $f4}]
    if {3 * ($f2 + $f4) < 2 * ($a2 + $a4)} { incr under }
  }
  set values [lsort -integer $values]
  set least [lindex $values 0]
  set median [lindex $values [expr {[llength $values] / 2}]]
  set pair ""
  if {$previous ne "" && $x0 - [lindex $previous 1] < $gap} { set pair [format " pair with the strap at x %s, %s um apart" [um [lindex $previous 0]] [um [expr {$x0 - [lindex $previous 1]}]]] }
  puts $out [format "strap %-3s x %7s..%7s  gcell column %7s..%7s  tracks %2d  free least %2d median %2d  gcells under 2/3: %3d of %3d%s" \
    $name [um $x0] [um $x1] [um $g0] [um $g1] $all_tracks $least $median $under [llength $values] $pair]
  set previous $strap
}
close $out
puts "region demand: written $::env(REGION_OUT)"
