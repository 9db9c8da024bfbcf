# Scan stitching by location

source [file join [file dirname [info script]] open.tcl]

set db [ord::get_db]
set scan_masters {}
foreach pair $::env(SCAN_SWAP) {
  lappend scan_masters [lindex [split $pair :] 1]
}

# Trace a clock net back through gates and buffers to its port
proc clock_root {net} {
  global roots
  if {$net eq "NULL"} {
    return none
  }
  set key [$net getName]
  if {[info exists roots($key)]} {
    return $roots($key)
  }
  set roots($key) none
  foreach bterm [$net getBTerms] {
    set roots($key) [$bterm getName]
    return $roots($key)
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs [[$pin getMTerm] getName] $pin
      }
    }
    if {[dict exists $inputs CLK]} {
      set roots($key) [clock_root [[dict get $inputs CLK] getNet]]
    } elseif {[dict size $inputs] == 1} {
      set roots($key) [clock_root [[lindex $inputs 1] getNet]]
    }
  }
  return $roots($key)
}

# Order flops in bands of rows, alternating direction
proc snake {flops upward} {
  set band [expr {round(15.12 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
  }
  set keys [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set order {}
  set east 1
  foreach key $keys {
    set line [lsort -integer -index 1 [dict get $rows $key]]
    if {!$east} {
      set line [lreverse $line]
    }
    set order [concat $order $line]
    set east [expr {!$east}]
  }
  return $order
}

# Sort the scan flops by clock domain
set domains [dict create $::env(SCAN_CORE_CLOCK) {} $::env(SCAN_BUS_CLOCK) {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $root]} {
    error "scan_stitch: [$inst getName] is clocked from $root"
  }
  set box [$inst getBBox]
  dict lappend domains $root [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cut the core domain into columns of equal length
# Each chain runs up the west half of its column and back down the east half, so both ends lie near the south pins.
set chains {}
set core_flops [lsort -integer -index 1 [dict get $domains $::env(SCAN_CORE_CLOCK)]]
set count $::env(SCAN_CORE_CHAINS)
set total [llength $core_flops]
for {set chain 0} {$chain < $count} {incr chain} {
  set column [lrange $core_flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
  set half [expr {[llength $column] / 2}]
  set order [concat [snake [lrange $column 0 [expr {$half - 1}]] 1] [snake [lrange $column $half end] 0]]
  lappend chains [list $chain $::env(SCAN_CORE_CLOCK) [lmap flop $order {lindex $flop 0}]]
}
set bus_flops [dict get $domains $::env(SCAN_BUS_CLOCK)]
lappend chains [list $count $::env(SCAN_BUS_CLOCK) [lmap flop [snake $bus_flops 0] {lindex $flop 0}]]

# Keep a synchronizer's first stage off the end of a chain
set stitched {}
foreach entry $chains {
  lassign $entry chain domain order
  set last [expr {[llength $order] - 1}]
  set position $last
  while {$position > 0 && [regexp $::env(SCAN_FIRST_STAGE_PATTERN) [string map {\\ {}} [lindex $order $position]]]} {
    incr position -1
  }
  if {$position != $last} {
    set order [concat [lrange $order 0 [expr {$position - 1}]] [lrange $order [expr {$position + 1}] end] [list [lindex $order $position]]]
  }
  lappend stitched [list $chain $domain $order]
}

# Return the net on a flop's Q, making one where Q is open
proc q_net {inst} {
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
  }
  return [$iterm getNet]
}

# Wire the chains
set scan_enable [$block findNet scan_en]
set buffer [$db findMaster sg13g2_buf_1]
set report [open $::env(STAGE_DIR)/scan_chains.txt w]
puts $report [format "%-5s %-8s %6s  %-50s %s" chain domain length first last]
foreach entry $stitched {
  lassign $entry chain domain order
  set input [$block findBTerm "scan_in\[$chain\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $previous
  }
  foreach name $order {
    set inst [$block findInst $name]
    foreach pin {SCD SCE} {
      if {[[$inst findITerm $pin] getNet] ne "NULL"} {
        [$inst findITerm $pin] disconnect
      }
    }
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set previous [q_net $inst]
  }

  # Drive scan_out from the last flop in place of the constant
  set output [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$output getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set input_net [[lindex [lmap pin [$driver getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0] getNet]
      odb::dbInst_destroy $driver
      if {$input_net ne "NULL" && [llength [$input_net getITerms]] == 1} {
        set tie [[lindex [$input_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $input_net
      }
    }
  }
  set last [$block findInst [lindex $order end]]
  set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  [$driver findITerm A] connect $previous
  [$driver findITerm X] connect $port_net
  lassign [$last getLocation] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  puts $report [format "%-5d %-8s %6d  %-50s %s" $chain $domain [llength $order] [lindex $order 0] [lindex $order end]]
}
close $report
puts "scan_stitch: [llength $stitched] chains, report $::env(STAGE_DIR)/scan_chains.txt"

# Join the new buffers to the supplies
global_connect

save_stage scan_stitch
