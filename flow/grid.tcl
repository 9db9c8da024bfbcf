# Power grid

source [file join [file dirname [info script]] open.tcl]

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid with its block pins on TopMetal1
# The rails join TopMetal1 by via stacks. Metal5 straps over the cells met the same stacks and
# stopped the grid (PDN-0179), so Metal5 carries supply only over the macros and never in a channel.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths $::env(GRID_RING_WIDTH) \
  -spacings $::env(GRID_RING_SPACING) -core_offsets 4
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(GRID_TM1_WIDTH) -pitch $::env(GRID_TM1_PITCH) \
  -offset [expr {$::env(GRID_TM1_PITCH) / 2}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Macro grid joining VDD!, VDDARRAY! and VSS! on Metal4
define_pdn_grid -macro -name sram -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
  -halo $::env(MACRO_HALO) -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(GRID_MACRO_M5_WIDTH) -pitch $::env(GRID_MACRO_M5_PITCH) \
  -offset [expr {$::env(GRID_MACRO_M5_PITCH) / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Remove the supply via stacks inside a box
# A stack is its vias and the Metal2 to Metal5 pads between them. Rails and straps reach past the box.
proc remove_stacks {box} {
  lassign $box left bottom right top
  set removed 0
  foreach net {VDD VSS} {
    foreach swire [[$::block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] ni {Metal2 Metal3 Metal4 Metal5}} {
          continue
        }
        if {[$shape xMin] >= $left && [$shape xMax] <= $right && [$shape yMin] >= $bottom && [$shape yMax] <= $top} {
          odb::dbSBox_destroy $shape
          incr removed
        }
      }
    }
  }
  return $removed
}

# Keep the via stacks out of the band east of the column and the strip west of it
# Every read and write bus turns north or south in the band to reach the adder and the other channels, and
# the BIST buses run between the channels' west ends through the strip. A stack at each rail takes half the
# Metal2 and Metal4 tracks of its gcell column. The rails there are fed by the straps that cross the channels.
set column [list]
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_512x64_* [[$inst getMaster] getName]]} {
    lappend column [$inst getBBox]
  }
}
set band_left [tcl::mathfunc::max {*}[lmap box $column {$box xMax}]]
set band_right [expr {$band_left + round($::env(COLUMN_BAND_WIDTH) * $dbu)}]
set band_bottom [tcl::mathfunc::min {*}[lmap box $column {$box yMin}]]
set band_top [tcl::mathfunc::max {*}[lmap box $column {$box yMax}]]
set removed [remove_stacks [list $band_left $band_bottom $band_right $band_top]]
puts "grid: $removed via stack shapes removed east of the column, x [ord::dbu_to_microns $band_left] to [ord::dbu_to_microns $band_right] um"
set die [$block getDieArea]
set core [$block getCoreArea]
set removed [remove_stacks [list [$die xMin] [$core yMin] [$core xMin] [$core yMax]]]
puts "grid: $removed via stack shapes removed in the strip west of the column"

# Check every supply pin is on its net
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose > 0} {
  error "grid: $loose supply pins are not connected"
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
