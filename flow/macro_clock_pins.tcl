# Macro clock pins on one leaf

source [file join [file dirname [info script]] open.tcl]

# Give each macro's BIST clock pin the leaf of its functional clock pin
# Both pins hang on the same gated clock, but the tree builder may cluster a BIST clock pin with another macro's
# pins. One leaf then ran 390 um between two banks, and the read clock of the nearer bank slowed to 0.22 ns.
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach port {A B} {
    set clock [$inst findITerm ${port}_CLK]
    set bist [$inst findITerm ${port}_BIST_CLK]
    if {$clock eq "NULL" || $bist eq "NULL"} continue
    set clock_net [$clock getNet]
    set bist_net [$bist getNet]
    if {$clock_net eq "NULL" || $bist_net eq "NULL" || [$clock_net getName] eq [$bist_net getName]} continue
    if {![string match clknet_* [$clock_net getName]] || ![string match clknet_* [$bist_net getName]]} {
      error "macro clock pins: [$inst getName] ${port}_CLK and ${port}_BIST_CLK are on nets that no tree built"
    }
    $bist disconnect
    $bist connect $clock_net
    incr moved
    puts "macro clock pins: [$inst getName] ${port}_BIST_CLK moved from [$bist_net getName] to [$clock_net getName]"
  }
}
puts "macro clock pins: $moved BIST clock pins moved"

save_stage macro_clock_pins
