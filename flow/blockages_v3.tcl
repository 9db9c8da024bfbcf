# Blocked rows below the column

source [file join [file dirname [info script]] open.tcl]

# Find channel C's soft blockage, the lowest of the channels
set channel_c NULL
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  if {$channel_c eq "NULL" || [$box yMin] < [[$channel_c getBBox] yMin]} {
    set channel_c $blockage
  }
}
if {$channel_c eq "NULL"} {
  error "blockages: no channel blockage in the floorplan"
}

# Block the rows between the core's south edge and channel C
# A cell there is reached from the column only round channel C. Release 2.0's placer put bank selects there, and
# the bin update took a 9 mm detour through them.
set core [$block getCoreArea]
set box [$channel_c getBBox]
if {$::env(BLOCKED_ROWS_BELOW_COLUMN) && [$box yMin] > [$core yMin]} {
  odb::dbBlockage_create $block [$box xMin] [$core yMin] [$box xMax] [$box yMin]
  puts [format "blockages: rows blocked at x %.2f to %.2f um, y %.2f to %.2f um" \
    {*}[lmap value [list [$box xMin] [$box xMax] [$core yMin] [$box yMin]] {ord::dbu_to_microns $value}]]
}

save_stage blockages
