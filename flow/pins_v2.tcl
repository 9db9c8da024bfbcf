# Pin placement of release 2.0
# Every signal pin goes where this script computes it, from the outline, the macros and the track grid, in the
# order of the pin plan. No pin is left to the pin placer.

source [file join [file dirname [info script]] open.tcl]

proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Read the plan: edge, layer, pitch and the names in order
proc expand {item} {
  if {[regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $item -> base first last]} {
    set step [expr {$first <= $last ? 1 : -1}]
    set names {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend names "$base\[$bit\]"
    }
    return $names
  }
  return [list $item]
}
set groups {}
set handle [open $::env(V2_PIN_PLAN)]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set names {}
  foreach item [lrange $line 3 end] {
    lappend names {*}[expand $item]
  }
  lappend groups [list [lindex $line 0] [lindex $line 1] [lindex $line 2] $names]
}
close $handle

# Find the outline and macros
set die [$block getDieArea]
set core [$block getCoreArea]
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
set halo [dbu $::env(MACRO_HALO)]

# The track grid of each pin layer, from the database
proc track_grid {layer direction} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$direction eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list $origin $step]
}
proc snap {value grid {up 0}} {
  lassign $grid origin step
  set index [expr {$up ? -((-($value - $origin)) / $step) : ($value - $origin + $step / 2) / $step}]
  return [expr {$origin + $index * $step}]
}

# Metal5 straps over u_bank2, as intervals of y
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
set straps [lsort -unique $straps]

# Place one group at a first coordinate along its edge
proc place_group {edge layer pitch names first} {
  global die
  set position $first
  foreach name $names {
    switch $edge {
      west  { set location [list [um [$die xMin]] [um $position]] }
      east  { set location [list [um [$die xMax]] [um $position]] }
      north { set location [list [um $position] [um [$die yMax]]] }
      south { set location [list [um $position] [um [$die yMin]]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr position $pitch
  }
  puts [format "pins: %-5s %-6s %2d pins from %s to %s at %.2f um" $edge $layer [llength $names] \
    [lindex $names 0] [lindex $names end] [um $pitch]]
}

# core_clk stays where release 1.0 has it: the middle of the south edge, or just east of u_dline where that covers it
set clock_x [expr {([$die xMin] + [$die xMax]) / 2}]
if {$clock_x > [$dline xMin] - $halo && $clock_x < [$dline xMax] + $halo} {
  set clock_x [expr {[$dline xMax] + 2 * $halo}]
}

foreach group $groups {
  lassign $group edge layer pitch names
  set count [llength $names]
  set direction [expr {$edge in {west east} ? "y" : "x"}]
  set grid [track_grid $layer $direction]
  if {$pitch eq "-"} {
    # A single pin
    if {$names ne "core_clk"} {
      error "pins: a group without pitch must be core_clk alone"
    }
    place_group $edge $layer 0 $names [snap $clock_x $grid]
    continue
  }
  set step [dbu $pitch]
  if {$step % [lindex $grid 1] != 0} {
    error "pins: the $edge pitch $pitch um is no multiple of the $layer tracks"
  }
  set span [expr {($count - 1) * $step}]
  switch $edge {
    west {
      # At the height of u_bank2, with every strap between two pins: try each track from the bottom of the bank
      # and keep the start nearest the centred one whose pins clear all straps
      set clearance [dbu 0.6]
      set centred [expr {([$bank2 yMin] + [$bank2 yMax] - $span) / 2}]
      set best ""
      for {set start [snap [$bank2 yMin] $grid 1]} {$start + $span <= [$bank2 yMax]} {incr start [lindex $grid 1]} {
        set clear 1
        for {set index 0} {$index < $count && $clear} {incr index} {
          set y [expr {$start + $index * $step}]
          foreach strap $straps {
            if {$y > [lindex $strap 0] - $clearance && $y < [lindex $strap 1] + $clearance} {
              set clear 0
              break
            }
          }
        }
        if {$clear && ($best eq "" || abs($start - $centred) < abs($best - $centred))} {
          set best $start
        }
      }
      if {$best eq ""} {
        error "pins: no start on the Metal5 tracks puts every strap over u_bank2 between two pins"
      }
      set first $best
      set inside 0
      foreach strap $straps {
        if {[lindex $strap 0] > $first && [lindex $strap 1] < $first + $span} {
          incr inside
        }
      }
      puts "pins: $inside straps over u_bank2 fall between the sample pins"
    }
    east {
      # Centred on the east edge below the RE macros, where the cells reach the edge
      set top [expr {[$re0 yMin] - $halo}]
      set first [snap [expr {([$core yMin] + $top - $span) / 2}] $grid]
    }
    north {
      # Centred between the bank column and u_re0, over the register block
      set left [expr {$column_right + $halo}]
      set right [expr {[$re0 xMin] - $halo}]
      set first [snap [expr {($left + $right - $span) / 2}] $grid]
      if {$first < $left || $first + $span > $right} {
        error "pins: the north group does not fit between the column and u_re0"
      }
    }
    south {
      # East of core_clk, which stands east of u_dline
      set first [snap [expr {$clock_x + 2 * $halo}] $grid 1]
      if {$first + $span > [$core xMax]} {
        error "pins: the south group does not fit east of u_dline"
      }
    }
  }
  place_group $edge $layer $step $names $first
}

# Check that every pin is placed, and by this script
set planned {}
foreach group $groups {
  lappend planned {*}[lindex $group 3]
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {$name ni $planned} {
    error "pins: $name is in no group of the plan"
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: $name is not placed"
  }
}
puts "pins: [llength $planned] signal pins placed from the plan"

save_stage pins
