# Constraint and supply checks of the placed design

source [file join [file dirname [info script]] open.tcl]
read_sdc $::env(CHECK_SDC)

# Report unconstrained endpoints, unclocked registers and loops
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

# Report macros that are not placed inside the core
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "check: illegal macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check: illegal macro [$inst getName] lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    puts "check: illegal macro [$inst getName] has orientation [$inst getOrient]"
  }
}

# Report supply pins that are not on a supply net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        puts "check: unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
puts "check: done"
