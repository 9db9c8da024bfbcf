# Delay of each wire that a change on spares adds, against the spare pitch derivation
# Times the final layout at the slow corner in one mode (ECO_MODE) with its extracted parasitics; a wire that the
# mode holds constant has no arrival and is marked "-". For each wire of
# ECO_WIRES it gives the routed length of the net, the wire's own delay (arrival at the load less arrival at the
# driver's output, rising), the driver's delay (from its latest input, or from its clock for a flop), and the derivation's estimate of one leg of a detour of that
# Manhattan length: a drive-1 cell's 4.33 ns/pF on the wire's capacitance plus half the wire's own RC, with the flow's
# signal wire of 2.07 ohm and 0.173 fF per um (specification, section Spare cells).

set ::env(LIB_CORNERS) slow
source [file join [file dirname [info script]] .. flow open_corners.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$::env(ECO_MODE).sdc
read_sdc $::env(ECO_SDC)
read_spef $::env(ECO_SPEF)

proc arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
    return -code error "no arrival at $pin"
  }
  return $value
}

set handle [open $::env(ECO_WIRES)]
set rows {}
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string match "#*" $line]} continue
  lassign $line net load pin manhattan
  set db_net [$block findNet $net]
  if {$db_net eq "NULL"} {
    error "eco wires: net $net is not in the layout"
  }
  set driver ""
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$driver eq ""} {
    error "eco wires: net $net has no driving cell"
  }
  set routed [expr {[$db_net getWire] eq "NULL" ? 0 : double([[$db_net getWire] getLength]) / $dbu}]
  if {[catch {expr {1000.0 * ([arrival $load/$pin] - [arrival $driver])}} wire]} {
    set wire -
  }
  set inst [lindex [split $driver /] 0]
  set inputs {}
  set clock [[$block findInst $inst] findITerm CLK]
  foreach iterm [[$block findInst $inst] getITerms] {
    if {$clock ne "NULL" && $iterm ne $clock} {
      continue
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      set name "$inst/[[$iterm getMTerm] getName]"
      if {![catch {arrival $name} value]} {
        lappend inputs $value
      }
    }
  }
  if {[llength $inputs] == 0 || [catch {expr {1000.0 * ([arrival $driver] - [tcl::mathfunc::max {*}$inputs])}} cell]} {
    set cell -
  }
  set estimate_drive [expr {4.33 * 0.173 * $manhattan}]
  set estimate_wire [expr {0.5 * 2.07e-3 * 0.173 * $manhattan * $manhattan}]
  lappend rows [list $net $driver $load/$pin $manhattan $routed $cell $wire $estimate_drive $estimate_wire]
}
close $handle

set out [open $::env(ECO_WIRES_REPORT) w]
puts $out [join {net driver load manhattan_um routed_net_um driver_ps wire_ps estimate_drive_ps estimate_wire_ps} \t]
foreach row $rows {
  puts $out [join [lmap value $row {expr {[string is double -strict $value] ? [format %.1f $value] : $value}}] \t]
}
close $out
set timed [llength [lsearch -all -not -exact [lmap row $rows {lindex $row 6}] -]]
puts "eco wires: $::env(ECO_MODE), [llength $rows] wires, $timed with an arrival, report $::env(ECO_WIRES_REPORT)"
