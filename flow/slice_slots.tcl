# Slice slots

# Find instances by a pattern on their names, with the netlist's escapes taken off
# Only registers are looked for, so the list of register names is built once.
proc slice_find {pattern} {
  if {![info exists ::slice_register_names]} {
    set ::slice_register_names {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isSequential]} {
        lappend ::slice_register_names [string map {\\ {}} [$inst getName]] [$inst getName]
      }
    }
  }
  set found {}
  foreach {plain name} $::slice_register_names {
    if {[regexp $pattern $plain]} {
      lappend found $name
    }
  }
  return $found
}

# Compute every slot as {register group bit x y} in database units
# The slots follow from the macros alone, so any later database gives the same slots.
proc slice_slots {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row [expr {round(3.78 * $dbu)}]
  set site [expr {round(0.48 * $dbu)}]
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  set core [$block getCoreArea]
  set lly [$core yMin]
  set llx [$core xMin]
  set flop_width [[[ord::get_db] findMaster sg13g2_sdfrbpq_1] getWidth]
  set slots {}
  set column_right 0
  set column_bottom [$core yMax]
  set column_top 0
  set taken {}

  # Visit the macros from the middle of the core outwards
  # A register shared by several banks is slotted at the bank nearest the middle.
  set macros {}
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend macros [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $middle_y)}] $inst]
    }
  }
  foreach entry [lsort -integer -index 0 $macros] {
    set inst [lindex $entry 1]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set wrapper [regsub {\.u_macro$} [$inst getName] {}]
    set pins_up [expr {[$inst getOrient] eq "MX"}]
    if {$pins_up} {
      set first [expr {$lly + (([$box yMax] + $halo - $lly + $row - 1) / $row) * $row}]
      set step $row
    } else {
      set first [expr {$lly + (([$box yMin] - $halo - $lly) / $row) * $row - $row}]
      set step [expr {-$row}]
    }
    if {[string match RM_IHPSG13_1P_512x64_* $master]} {
      set column_right [expr {max($column_right, [$box xMax])}]
      set column_bottom [expr {min($column_bottom, [$box yMin])}]
      set column_top [expr {max($column_top, [$box yMax])}]
    }
    if {[string match RM_IHPSG13_2P_* $master]} continue
    set group [expr {[string match *512x64* $master] ? "bin_read" : "broadcast"}]

    # Read registers under A_DOUT, even and odd bits in two rows
    # They are found by name, so buffers that later stages add on the pins do not change the slots.
    foreach iterm [$inst getITerms] {
      if {![regexp {^A_DOUT\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
      set registers [slice_find "^[string map {. \\.} $wrapper]\\.rdata_q\\\[$bit\\\]\\$"]
      if {[llength $registers] != 1} {
        puts "slices: $wrapper A_DOUT\[$bit\] has [llength $registers] read registers"
        continue
      }
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax] - $flop_width) / 2}]
      set x [expr {$llx + (($x - $llx) / $site) * $site}]
      lappend slots [list [lindex $registers 0] $group.$wrapper $bit $x [expr {$first + ($bit % 2) * $step}]]
    }

    # Address and enable registers centred on the A_ADDR pins, one row further out
    if {$group eq "bin_read"} {
      set pins {}
      set registers {}
      foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[regexp {^A_ADDR\[([0-9]+)\]$} $name -> bit]} {
          lappend pins [list $bit $iterm]
        }
      }
      foreach name {A_MEN A_WEN A_REN} {
        lappend pins [list [expr {[llength $pins]}] [$inst findITerm $name]]
      }
      set centre 0
      foreach pin_entry [lsort -integer -index 0 $pins] {
        set pin [[lindex $pin_entry 1] getBBox]
        set centre [expr {$centre + ([$pin xMin] + [$pin xMax]) / 2}]
      }
      regexp {u_bank([0-9]+)} $wrapper -> bank
      set registers [lsort -dictionary [slice_find "^u_bins\\.bank_addr_q\\\[$bank\\\]\\\["]]
      foreach kind {men wen ren} {
        lappend registers {*}[slice_find "^u_bins\\.bank_${kind}_q\\\[$bank\\\]\\$"]
      }
      set centre [expr {$centre / [llength $pins]}]
      if {[llength $registers] == 0} continue
      set x [expr {$centre - [llength $registers] * $flop_width / 2}]
      set x [expr {$llx + (($x - $llx) / $site) * $site}]
      set bit 0
      foreach register $registers {
        lappend slots [list $register bin_write.$wrapper $bit [expr {$x + $bit * ($flop_width + $site)}] [expr {$first + 2 * $step}]]
        incr bit
      }
    } else {
      set broadcast_bottom [expr {$first - 2 * $row}]
      set broadcast_left([regexp -inline {u_re[0-9]+} $wrapper]) [$box xMin]
    }
  }

  # Addend columns east of the bank column at mid height, bit 0 at the bottom
  set middle [expr {$lly + (($column_bottom + $column_top) / 2 - $lly) / $row * $row}]
  set x [expr {$llx + (($column_right + round($::env(SLICE_SUM_OFFSET) * $dbu) - $llx) / $site) * $site}]
  foreach inst [$block getInsts] {
    if {[regexp $::env(SLICE_SUM_PATTERN) [string map {\\ {}} [$inst getName]] -> part bit]} {
      set column [expr {$part eq "re" ? 0 : 1}]
      lappend slots [list [$inst getName] bin_sum.$part $bit \
        [expr {$x + $column * ($flop_width + 8 * $site)}] [expr {$middle + ($bit - 16) * $row}]]
    }
  }

  # One pair of rows per lane under the broadcast registers, in lane order
  set left $broadcast_left(u_re0)
  foreach inst [$block getInsts] {
    if {[regexp $::env(SLICE_LANE_PATTERN) [string map {\\ {}} [$inst getName]] -> lane part bit]} {
      set y [expr {$broadcast_bottom - $lane * $::env(SLICE_LANE_ROWS) * $row - ($part eq "im" ? $row : 0)}]
      lappend slots [list [$inst getName] lane_accumulator.$lane.$part $bit \
        [expr {$left + $bit * ($flop_width + $site)}] $y]
    }
  }
  return $slots
}

# Measure every slotted register and write the report
proc slice_report {slots path} {
  set block [ord::get_db_block]
  set tolerance $::env(SLICE_TOLERANCE)
  set out [open $path w]
  puts $out [format "%-60s %-40s %4s %19s %19s %8s %s" register group bit slot actual distance order]
  set worst 0.0
  set faults 0
  set last {}
  foreach slot [lsort -dictionary -index 1 [lsort -integer -index 2 $slots]] {
    lassign $slot name group bit x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts $out [format "%-60s %-40s %4d missing" $name $group $bit]
      incr faults
      continue
    }
    lassign [$inst getLocation] ax ay
    set distance [expr {hypot([ord::dbu_to_microns [expr {$ax - $x}]], [ord::dbu_to_microns [expr {$ay - $y}]])}]
    set worst [expr {max($worst, $distance)}]
    set order ok
    if {[dict exists $last $group]} {
      lassign [dict get $last $group] px py
      set along [expr {[string match bin_sum* $group] ? $ay - $py : $ax - $px}]
      if {$along < 0} {
        set order "out of order"
        incr faults
      }
    }
    dict set last $group [list $ax $ay]
    if {$distance > $tolerance} {
      incr faults
    }
    puts $out [format "%-60s %-40s %4d %9.2f,%9.2f %9.2f,%9.2f %8.2f %s" $name $group $bit \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $ax] [ord::dbu_to_microns $ay] $distance $order]
  }
  puts $out [format "registers %d, worst distance %.2f um, faults %d" [llength $slots] $worst $faults]
  close $out
  puts [format "slices: %d registers, worst distance %.2f um, %d faults, report %s" [llength $slots] $worst $faults $path]
  return $faults
}
