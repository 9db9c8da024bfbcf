# Floorplan

source [file join [file dirname [info script]] open.tcl]

# Outline and rows
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(SITE)

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $::env(TRACKS_X_PITCH) -y_offset 0 -y_pitch $::env(TRACKS_Y_PITCH)
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find the macros by master
set core [$block getCoreArea]
set core_llx [$core xMin]
set core_lly [$core yMin]
set core_urx [$core xMax]
set core_ury [$core yMax]
set row [expr {round(3.78 * $dbu)}]
set site [expr {round(0.48 * $dbu)}]
set banks {}
set lines {}
set buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch -glob -- $master {
    RM_IHPSG13_1P_512x64_* {
      regexp {u_bank([0-9]+)} $name -> index
      lappend banks [list $index $inst]
    }
    RM_IHPSG13_2P_256x32_* { lappend lines $inst }
    RM_IHPSG13_1P_512x32_* {
      regexp {u_re([0-9]+)} $name -> index
      lappend buffers [list $index $inst]
    }
  }
}
set banks [lsort -integer -index 0 $banks]
set buffers [lsort -integer -index 0 $buffers]
if {[llength $banks] != 5 || [llength $lines] != 1 || [llength $buffers] != 2} {
  error "floorplan: expected 5 banks, 1 delay line and 2 RE buffers, found [llength $banks], [llength $lines], [llength $buffers]"
}

# Snap a height to the rows
proc row_floor {y} {
  upvar core_lly lly row row
  return [expr {$lly + (($y - $lly) / $row) * $row}]
}
proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-28s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] $orient \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Stack the banks on the west edge
# Each pin edge lies on a row boundary, so a channel is a whole number of rows.
set bank_height [[[lindex $banks 0 1] getMaster] getHeight]
foreach name {A B C} {
  set channel($name) [expr {round($::env(MACRO_CHANNEL_$name) * $dbu / $row) * $row}]
}
set gap [expr {round($::env(MACRO_PAIR_GAP) * $dbu)}]
set column [expr {$channel(A) + $channel(B) + $channel(C) + 5 * $bank_height + 2 * $gap}]
set y [row_floor [expr {($core_lly + $core_ury - $column) / 2}]]
set column_bottom $y
set y [expr {$y + $channel(C)}]
place_fixed [lindex $banks 4 1] $core_llx $y R0
set y [expr {[row_floor [expr {$y + 2 * $bank_height + $gap + $row - 1}]] - $bank_height}]
place_fixed [lindex $banks 3 1] $core_llx $y MX
set y [expr {$y + $bank_height + $channel(B)}]
place_fixed [lindex $banks 2 1] $core_llx $y R0
set y [expr {[row_floor [expr {$y + 2 * $bank_height + $gap + $row - 1}]] - $bank_height}]
place_fixed [lindex $banks 1 1] $core_llx $y MX
set y [expr {$y + $bank_height + $channel(A)}]
place_fixed [lindex $banks 0 1] $core_llx $y R0
set column_top [expr {$y + $bank_height}]
if {$column_bottom < $core_lly || $column_top > $core_ury} {
  error "floorplan: the macro column does not fit the core"
}
set column_right [expr {$core_llx + [[[lindex $banks 0 1] getMaster] getWidth]}]

# Put the delay line on the south edge, pins north
set x [expr {$column_right + round($::env(DLINE_GAP) * $dbu)}]
set x [expr {$core_llx + (($x - $core_llx + $site - 1) / $site) * $site}]
place_fixed [lindex $lines 0] $x $core_lly MX

# Put the RE buffers on the north edge, pins south
set width [[[lindex $buffers 0 1] getMaster] getWidth]
set height [[[lindex $buffers 0 1] getMaster] getHeight]
set y [row_floor [expr {$core_ury - $height}]]
set x [expr {$core_llx + (($core_urx - $width - $core_llx) / $site) * $site}]
place_fixed [lindex $buffers 1 1] $x $y R0
set x [expr {$x - $width - round($::env(RE_GAP) * $dbu)}]
set x [expr {$core_llx + (($x - $core_llx) / $site) * $site}]
place_fixed [lindex $buffers 0 1] $x $y R0

# Keep cells off the macros and their halos
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    $inst setPlacementStatus FIRM
  }
}

# Keep cells out of the rows above the column
# u_bank0 cuts these rows off from the logic, so a cell placed there is reached only round the column's ends.
# The first placement put bank selects there, which pulled the read data of u_bank0 and u_bank1 up the strip
# west of the column.
set top_bank [[lindex $banks 0 1] getBBox]
odb::dbBlockage_create $block $core_llx [$top_bank yMax] [expr {$column_right + $halo}] $core_ury

# Keep the cross-bank logic out of the channels
# Only the slice registers belong under the bank pins. A soft blockage over each channel steers the global
# placer to put the bank selects and the adder east of the column, so no bus has to run north or south
# along the column's west side.
set channel_boxes [list \
  [list $column_bottom [[[lindex $banks 4 1] getBBox] yMin]] \
  [list [[[lindex $banks 3 1] getBBox] yMax] [[[lindex $banks 2 1] getBBox] yMin]] \
  [list [[[lindex $banks 1 1] getBBox] yMax] [[[lindex $banks 0 1] getBBox] yMin]]]
# The blockage reaches past the column by CHANNEL_MOUTH, so the buses fan out before they meet the cells.
set mouth [expr {round($::env(CHANNEL_MOUTH) * $dbu)}]
foreach channel_box $channel_boxes {
  set blockage [odb::dbBlockage_create $block $core_llx [lindex $channel_box 0] [expr {$column_right + $mouth}] [lindex $channel_box 1]]
  $blockage setSoft
}

# Keep the band east of the column for wires
# Every bus turns north or south in this band on its way to the adder or another channel, and the
# band also has no via stacks from the grid. A soft blockage keeps the placer's cells east of it.
set band [expr {round($::env(COLUMN_BAND_WIDTH) * $dbu)}]
set blockage [odb::dbBlockage_create $block $column_right $column_bottom [expr {$column_right + $band}] \
  [[[lindex $banks 0 1] getBBox] yMax]]
$blockage setSoft

# Report the outline
set die [$block getDieArea]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um, column %.2f um tall, channel B %.2f um" \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] \
  [ord::dbu_to_microns $column] [ord::dbu_to_microns $channel(B)]]

save_stage floorplan
