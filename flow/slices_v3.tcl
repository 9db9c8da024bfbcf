# Slice placement of release 3.0

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] slice_slots.tcl]

# Place and hold every slotted register
# FIRM keeps them where they are through global and detailed placement.
set slots [slice_slots]
foreach slot $slots {
  lassign $slot name group bit x y
  set inst [$block findInst $name]
  $inst setOrient [expr {(($y - [[$block getCoreArea] yMin]) / round(3.78 * $dbu)) % 2 ? "MX" : "R0"}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
# Hold each bank read register's input gates beside it
# The gates between A_DOUT and the register load the macro's slow read data, and the soft blockage over
# the channel would otherwise push them east of the column. They go in the rows beyond the address
# registers, at the register's own x, the gate nearest the register first.
proc input_cone {inst depth} {
  set cone {}
  set frontier [list $inst]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal]} continue
        if {$cell eq $inst && [[$iterm getMTerm] getName] ne "D"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > 2} continue
        foreach other [$net getITerms] {
          set driver [$other getInst]
          set master [$driver getMaster]
          if {[$other isOutputSignal] && ![$master isBlock] && ![$master isSequential]} {
            lappend cone [list $level $driver]
            lappend next $driver
          }
        }
      }
    }
    set frontier $next
  }
  return $cone
}

set row [expr {round(3.78 * $dbu)}]
set held 0
foreach slot $slots {
  lassign $slot name group bit x y
  if {![string match bin_read.* $group]} continue
  set wrapper [lindex [split $group .] 1].[lindex [split $group .] 2]
  set macro [$block findInst $wrapper.u_macro]
  set step [expr {[$macro getOrient] eq "MX" ? $row : -$row}]
  set base [expr {$y - ($bit % 2) * $step + 3 * $step}]
  set next_x {}
  foreach entry [input_cone [$block findInst $name] 2] {
    lassign $entry level gate
    set gate_y [expr {$base + (2 * $level + $bit % 2) * $step}]
    # Put a second gate of one level beside the first, not on it
    set gate_x [expr {[dict exists $next_x $level] ? [dict get $next_x $level] : $x}]
    dict set next_x $level [expr {$gate_x + [[$gate getMaster] getWidth]}]
    $gate setOrient [expr {(($gate_y - [[$block getCoreArea] yMin]) / $row) % 2 ? "MX" : "R0"}]
    $gate setLocation $gate_x $gate_y
    $gate setPlacementStatus FIRM
    incr held
  }
}
puts "slices: $held input gates of the bin read registers held beside them"

set groups {}
foreach slot $slots {
  dict incr groups [lindex [split [lindex $slot 1] .] 0]
}
puts "slices: $groups"

# Check that no two slots overlap
set previous {}
foreach slot [lsort -integer -index 3 [lsort -integer -index 4 $slots]] {
  set inst [$block findInst [lindex $slot 0]]
  set box [$inst getBBox]
  if {$previous ne "" && [$previous yMin] == [$box yMin] && [$previous xMax] > [$box xMin]} {
    error "slices: [lindex $slot 0] overlaps its neighbour"
  }
  set previous $box
}

if {[slice_report $slots $::env(STAGE_DIR)/slices.txt] > 0} {
  error "slices: registers off their slots, see $::env(STAGE_DIR)/slices.txt"
}

save_stage slices
