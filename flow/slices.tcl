# Slice placement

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
