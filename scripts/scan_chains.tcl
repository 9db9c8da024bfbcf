# Scan chain list of the final layout

source [file join [file dirname [info script]] .. flow open.tcl]

set scan_masters {}
foreach pair $::env(SCAN_SWAP) {
  lappend scan_masters [lindex [split $pair :] 1]
}

# Follow a net through buffers, delay cells and inverters to the scan inputs and scan outputs it reaches
# Repair puts hold buffers and inverters between the registers of a chain, so the next register is rarely on the Q
# net itself. A load reached through an odd number of inverters is marked as inverted.
proc scan_loads {net} {
  global scan_masters
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets end] net inverted
    set nets [lrange $nets 0 end-1]
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master in $scan_masters && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list register $inst $inverted]
      } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master -> kind]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]]
          }
        }
      }
    }
  }
  return $found
}

# Trace a clock pin back through the tree and its gates to a port
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        set clock [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
      }
      if {$clock ne "NULL"} {
        set next [$clock getNet]
      }
    }
    set net $next
  }
  return none
}

# Walk every chain from its scan_in port to its scan_out port
set chains {}
set limit [llength [$block getInsts]]
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  set inversions {}
  set inverted 0
  set clocks {}
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "scan chains: chain $chain after [llength $order] registers reaches [llength $loads] scan inputs or outputs"
    }
    lassign [lindex $loads 0] kind target step
    set inverted [expr {$inverted ^ $step}]
    if {$kind eq "port"} break
    if {[llength $order] > $limit} {
      error "scan chains: chain $chain loops"
    }
    lappend order [string map {\\ {}} [$target getName]]
    lappend inversions $inverted
    dict set clocks [clock_port [[$target findITerm CLK] getNet]] 1
    set net [[$target findITerm Q] getNet]
  }
  if {$inverted} {
    error "scan chains: chain $chain inverts between scan_in and scan_out"
  }
  if {$target ne "scan_out\[$chain\]"} {
    error "scan chains: chain $chain ends at $target"
  }
  if {[dict size $clocks] != 1} {
    error "scan chains: chain $chain is clocked from [dict keys $clocks]"
  }
  lappend chains [list $chain "scan_in\[$chain\]" $target [dict keys $clocks] $order $inversions]
  puts "scan chains: chain $chain, [llength $order] registers on [dict keys $clocks]"
}

# Hold the chains to the stitching report
# The report gives each chain's clock, length and end registers as stitched, before any repair.
set handle [open $::env(STAGE_DIR)/scan_chains.txt]
set stitched [lrange [split [string trim [read $handle]] \n] 1 end]
close $handle
if {[llength $stitched] != [llength $chains]} {
  error "scan chains: [llength $chains] chains in the layout, [llength $stitched] stitched"
}
foreach line $stitched entry $chains {
  lassign $line number clock length first last
  lassign $entry chain input output domain order
  set traced [list $chain $domain [llength $order] [lindex $order 0] [lindex $order end]]
  set expected [list $number $clock $length [string map {\\ {}} $first] [string map {\\ {}} $last]]
  if {$traced ne $expected} {
    error "scan chains: chain $chain traced as {$traced}, stitched as {$expected}"
  }
}

# Write the list
# A register marked inverted holds the complement of the bit shifted in, where repair left an odd number of
# inverters ahead of it.
set out [open $::env(SCAN_CHAIN_LIST) w]
puts $out "# $::env(DESIGN) scan chains: shift with test_mode and scan_en high, registers listed from scan_in to scan_out"
puts $out ""
puts $out [format "%-6s %-12s %-12s %-9s %6s %s" chain scan_in scan_out clock length inverted]
foreach entry $chains {
  lassign $entry chain input output domain order inversions
  puts $out [format "%-6d %-12s %-12s %-9s %6d %d" $chain $input $output $domain [llength $order] \
    [tcl::mathop::+ 0 {*}$inversions]]
}
foreach entry $chains {
  lassign $entry chain input output domain order inversions
  puts $out ""
  puts $out "chain $chain"
  puts $out [format "%8s  %-8s  %s" position inverted register]
  set position 0
  foreach name $order inverted $inversions {
    puts $out [format "%8d  %-8s  %s" [incr position] [expr {$inverted ? "yes" : "no"}] $name]
  }
}
close $out
puts "scan chains: [llength $chains] chains written to $::env(SCAN_CHAIN_LIST)"
