# Scan flop swap

source [file join [file dirname [info script]] open.tcl]

# Map each flop to its scan twin
set db [ord::get_db]
foreach pair $::env(SCAN_SWAP) {
  lassign [split $pair :] plain scan
  set twin($plain) [$db findMaster $scan]
  if {$twin($plain) eq "NULL"} {
    error "scan_swap: no master $scan"
  }
}

# Swap every flop, then check that none is left
# swapMaster refuses masters with more pins, so each flop is rebuilt under its own name.
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[info exists twin($master)]} {
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin($master) "${name}_scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        set pin [[$iterm getMTerm] getName]
        [$scan findITerm $pin] connect $net
      }
    }
    $scan setOrient [$inst getOrient]
    set location [$inst getLocation]
    $scan setLocation [lindex $location 0] [lindex $location 1]
    $scan setPlacementStatus [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
  } elseif {[[$inst getMaster] isSequential] && ![string match sg13g2_s* $master] && ![[$inst getMaster] isBlock]} {
    lappend left "[$inst getName] ($master)"
  }
}
puts "scan_swap: $swapped flops swapped to their scan twins"
if {[llength $left] > 0} {
  puts "scan_swap: no twin for [llength $left] registers, first [lindex $left 0]"
}

save_stage scan_swap
