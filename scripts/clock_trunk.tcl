# Ungated clock trunk of a final layout
# Walks each clock tree from its port through the tree's buffers and stops at clock gates, registers and macros, so
# the walk covers the part of the tree that toggles on every edge, whatever the gates' enables. For each clock it
# writes one line per buffer level (buffers, routed wire of their output nets in um, load pins) and then the sinks
# that the trunk reaches directly: clock gates, registers and macro pins, with the bounding box of all of them.
# Environment: TRUNK_ODB (final database), TRUNK_OUT (report), TRUNK_CLOCKS (port names, default core_clk hclk).
# It also writes TRUNK_OUT.map, one line per clock buffer: the buffer and its owner, which is trunk:CLOCK for a trunk
# buffer and the clock gate that it stands behind for a buffer of a gated branch; and one line per macro clock pin
# with its net (macro_clock:NET).
# It fails when a clock port is missing or its net has no loads.

read_db $::env(TRUNK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clocks [expr {[info exists ::env(TRUNK_CLOCKS)] ? $::env(TRUNK_CLOCKS) : {core_clk hclk}}]
set out [open $::env(TRUNK_OUT) w]
set map [open $::env(TRUNK_OUT).map w]
set gate_insts {}
puts $out "# ungated clock trunk of $::env(TRUNK_ODB)"

proc wire_um {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  return [expr {[$wire getLength] / double($::dbu)}]
}

foreach clock $clocks {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL"} { error "clock trunk: no port $clock" }
  set net [$bterm getNet]
  set frontier [list $net]
  set level 0
  set gates 0; set registers 0; set macro_pins 0
  set xs {}; set ys {}
  set total_buffers 0; set total_wire 0.0
  while {[llength $frontier] > 0} {
    set next {}
    set buffers 0; set wire 0.0; set loads 0
    foreach n $frontier {
      set wire [expr {$wire + [wire_um $n]}]
      foreach iterm [$n getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$master getName]
        set box [$inst getBBox]
        if {[$master isBlock]} {
          incr macro_pins
          lappend xs [$box xMin] [$box xMax]; lappend ys [$box yMin] [$box yMax]
        } elseif {[string match *slgcp* $name]} {
          incr gates
          lappend gate_insts $inst
          lappend xs [$box xMin] [$box xMax]; lappend ys [$box yMin] [$box yMax]
        } elseif {[string match *buf* $name] || [string match *inv* $name]} {
          incr buffers
          puts $map "[$inst getName]\ttrunk:$clock"
          foreach o [$inst getITerms] {
            if {[$o isOutputSignal] && [$o getNet] ne "NULL"} { lappend next [$o getNet] }
          }
        } else {
          incr registers
          lappend xs [$box xMin] [$box xMax]; lappend ys [$box yMin] [$box yMax]
        }
      }
    }
    if {$level == 0 && $loads == 0} { error "clock trunk: $clock has no loads" }
    puts $out [format "%s level %d nets %d wire_um %.1f loads %d buffers %d" $clock $level [llength $frontier] $wire $loads $buffers]
    set total_buffers [expr {$total_buffers + $buffers}]
    set total_wire [expr {$total_wire + $wire}]
    set frontier $next
    incr level
  }
  set bbox "-"
  if {[llength $xs] > 0} {
    set xs [lsort -integer $xs]; set ys [lsort -integer $ys]
    set bbox [format "%.1f %.1f %.1f %.1f" [expr {[lindex $xs 0] / double($dbu)}] [expr {[lindex $ys 0] / double($dbu)}] \
      [expr {[lindex $xs end] / double($dbu)}] [expr {[lindex $ys end] / double($dbu)}]]
  }
  puts $out [format "%s trunk buffers %d wire_um %.1f sinks gates %d registers %d macro_pins %d bbox_um %s" \
    $clock $total_buffers $total_wire $gates $registers $macro_pins $bbox]
}

# Buffers behind each clock gate, down to the next gate, register or macro
proc branch_buffers {net owner} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} continue
    if {[string match *slgcp* $name]} { lappend ::gate_insts $inst; continue }
    if {[string match *buf* $name] || [string match *inv* $name]} {
      puts $::map "[$inst getName]\t$owner"
      incr count
      foreach o [$inst getITerms] {
        if {[$o isOutputSignal] && [$o getNet] ne "NULL"} { incr count [branch_buffers [$o getNet] $owner] }
      }
    }
  }
  return $count
}
set seen {}
while {[llength $gate_insts] > 0} {
  set gate [lindex $gate_insts 0]
  set gate_insts [lrange $gate_insts 1 end]
  if {[dict exists $seen [$gate getName]]} continue
  dict set seen [$gate getName] 1
  foreach o [$gate getITerms] {
    if {![$o isOutputSignal] || [$o getNet] eq "NULL"} continue
    set n [branch_buffers [$o getNet] [$gate getName]]
    puts $out [format "gate %s branch buffers %d" [$gate getName] $n]
  }
}
# Clock pins of the macros and their nets
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match *CLK $pin] && [$iterm getNet] ne "NULL"} {
      puts $map "[$inst getName]/$pin\tmacro_clock:[[$iterm getNet] getName]"
    }
  }
}
set buffers_in_tree 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match clkbuf_* [$inst getName]]} { incr buffers_in_tree }
}
puts $out "gates [dict size $seen] clock buffers named clkbuf_ $buffers_in_tree"
close $out
close $map
puts "clock trunk: written $::env(TRUNK_OUT)"
