# Thinned rows between close straps

source [file join [file dirname [info script]] open.tcl]

# Collect the TopMetal1 straps
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal1"} continue
      if {[$shape getDY] <= [$shape getDX]} continue
      lappend straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}

# Cap the cells between two straps that stand closer than a gcell column
# Each strap has a via stack at every rail, so two of them within a few microns leave that column a third of its
# vertical tracks. The 130 MHz repair overflowed it by a track where lane wires cross.
set gap [expr {round($::env(STRAP_PAIR_GAP) * $dbu)}]
set margin [expr {round($::env(STRAP_PAIR_MARGIN) * $dbu)}]
set count 0
foreach first $straps {
  foreach second $straps {
    lassign $first left1 bottom1 right1 top1
    lassign $second left2 bottom2 right2 top2
    if {$left2 <= $left1 || $left2 - $right1 > $gap} continue
    set bottom [expr {max($bottom1, $bottom2)}]
    set top [expr {min($top1, $top2)}]
    if {$top <= $bottom} continue
    set blockage [odb::dbBlockage_create $block [expr {$left1 - $margin}] $bottom [expr {$right2 + $margin}] $top]
    $blockage setMaxDensity $::env(STRAP_PAIR_DENSITY)
    incr count
    puts [format "strap rows: cells to %s%% at x %.2f to %.2f um, y %.2f to %.2f um" $::env(STRAP_PAIR_DENSITY) \
      {*}[lmap value [list [expr {$left1 - $margin}] [expr {$right2 + $margin}] $bottom $top] {ord::dbu_to_microns $value}]]
  }
}
puts "strap rows: $count strap pairs closer than $::env(STRAP_PAIR_GAP) um"

save_stage strap_rows
