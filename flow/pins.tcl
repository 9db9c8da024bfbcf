# Pin placement

source [file join [file dirname [info script]] open.tcl]

set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [ord::dbu_to_microns $value]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {u_bank2\.u_macro$} $name]} {
    set bank2 [$inst getBBox]
  } elseif {[regexp {u_dline\.u_macro$} $name]} {
    set dline [$inst getBBox]
  } elseif {[regexp {u_re0\.u_macro$} $name]} {
    set re0 [$inst getBBox]
  } elseif {[string match RM_IHPSG13_1P_512x64_* [[$inst getMaster] getName]]} {
    set column_right [[$inst getBBox] xMax]
  }
}
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

# Find the Metal5 straps over u_bank2
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal5" \
          && [$box yMax] > [$bank2 yMin] && [$box yMin] < [$bank2 yMax] && [$box xMin] < [$bank2 xMax]} {
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
}

# Put the samples on the west edge at the height of u_bank2, on Metal5 tracks between the straps
# The pins must line up with free tracks because Metal5 is the only layer that crosses the column.
set samples [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match fe_* [$bterm getName]]} continue
  $bterm getName
}]]
set pitch [expr {round(0.42 * $dbu)}]
set step [expr {round($::env(PIN_SPACING_FE) * $dbu)}]
set clearance [expr {round(0.6 * $dbu)}]
set y [expr {[$bank2 yMin] + (([$bank2 yMax] - [$bank2 yMin]) - [llength $samples] * $step) / 2}]
set y [expr {($y / $pitch) * $pitch}]
foreach name $samples {
  while {1} {
    set free 1
    foreach strap $straps {
      if {$y > [lindex $strap 0] - $clearance && $y < [lindex $strap 1] + $clearance} {
        set free 0
      }
    }
    if {$free} break
    incr y $pitch
  }
  place_pin -pin_name $name -layer Metal5 -location [list [um [$die xMin]] [um $y]] -force_to_die_boundary
  incr y $step
}
puts "pins: [llength $samples] sample pins on Metal5 at the height of u_bank2"

# Put core_clk at the middle of the south edge, or just east of u_dline where that covers it
set x [expr {([$die xMin] + [$die xMax]) / 2}]
if {$x > [$dline xMin] - $halo && $x < [$dline xMax] + $halo} {
  set x [expr {[$dline xMax] + 2 * $halo}]
  puts "pins: u_dline covers the middle of the south edge, core_clk moved to x [um $x]"
}
place_pin -pin_name core_clk -layer Metal2 -location [list [um $x] [um [$die yMin]]] -force_to_die_boundary

# Constrain the other pins by edge
set bus {}
set south {}
set east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch -glob -- $name {
    ahb_* - hclk - hresetn - irq { lappend bus $name }
    dm_* { lappend east $name }
    core_rst_n - test_mode - scan_* - bist_* { lappend south $name }
  }
}
set_io_pin_constraint -pin_names $bus -region top:[um [expr {$column_right + $halo}]]-[um [expr {[$re0 xMin] - $halo}]]
set_io_pin_constraint -pin_names $east -region right:[um [expr {[$core yMin] + [$core dy] / 4}]]-[um [expr {[$core yMax] - [$core dy] / 4}]]
set_io_pin_constraint -pin_names $south -region bottom:[um [expr {$x + 2 * $halo}]]-[um [expr {[$core xMax]}]]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2

# Check that every pin is placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: [$bterm getName] is not placed"
  }
}

save_stage pins
