# Port nets at global route

set ::env(LIB_CORNERS) slow
source [file join [file dirname [info script]] .. flow open_corners.tcl]
set ::clock_tree_built 1
read_modes
read_guides $::env(STAGE_DIR)/global_route.guide

# Sort the signal pins by edge
set die [$block getDieArea]
set groups {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x <= [$die xMin] + $dbu} {
    set edge west
  } elseif {$x >= [$die xMax] - $dbu} {
    set edge east
  } elseif {$y <= [$die yMin] + $dbu} {
    set edge south
  } else {
    set edge north
  }
  dict lappend groups $edge $bterm
}

# Follow each port net through its buffers
set nets {}
foreach edge [lsort [dict keys $groups]] {
  foreach bterm [dict get $groups $edge] {
    set net [$bterm getNet]
    set chain {}
    # An unread input has no route
    while {$net ne "NULL" && [llength [$net getITerms]] > 0 && [llength $chain] < 8} {
      lappend chain [$net getName]
      set next NULL
      set iterms [$net getITerms]
      if {[llength $iterms] == 1} {
        set inst [[lindex $iterms 0] getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ni $chain} {
              set next [$iterm getNet]
            }
          }
        }
      }
      set net $next
    }
    puts "port_net $edge [$bterm getName] [expr {$chain eq {} ? "-" : [join $chain { }]}]"
    lappend nets {*}$chain
  }
}
report_wire_length -net [lsort -unique $nets] -global_route

# Time the ports of each edge in the functional mode at the slow corner
estimate_parasitics -placement
foreach edge [lsort [dict keys $groups]] {
  set inputs {}
  set outputs {}
  foreach bterm [dict get $groups $edge] {
    if {[$bterm getName] in {core_clk hclk}} continue
    if {[$bterm getIoType] eq "INPUT"} {
      lappend inputs [$bterm getName]
    } else {
      lappend outputs [$bterm getName]
    }
  }
  foreach {kind ports} [list from $inputs to $outputs] {
    if {$ports eq {}} continue
    set paths [find_timing_paths -$kind [get_ports $ports] -path_delay max -scene func_slow -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    puts "port_slack $edge $kind [llength $ports] $slack"
  }
}
