# Clock roots

source [file join [file dirname [info script]] open_corners.tcl]
read_modes
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1

# Give each clock pin one root buffer
# The tree builder may drive a clock pin straight into several branches of its tree. The Liberty view then gives
# that clock a least period up to 0.15 ns longer than the block's own timing, since its writer takes the pin's net
# as one stage of the tree. Behind one buffer beside the pin, as release 1.0's trees have, the two agree within 10 ps.
foreach port $::env(CLOCK_PORTS) {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set branches 0
  foreach iterm [$net getITerms] {
    if {[string match clkbuf_* [[$iterm getInst] getName]]} {
      incr branches
    }
  }
  if {$branches <= 1} {
    puts "clock_root: $port drives one tree buffer"
    continue
  }
  set rule [$net getNonDefaultRule]
  insert_buffer -buffer_cell $::env(CLOCK_ROOT_CELL) -net [get_nets $port] -buffer_name clkroot_$port -net_name clkroot_$port
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    error "clock_root: $port still drives [llength $loads] pins"
  }
  set root [[lindex $loads 0] getInst]
  set box [$bterm getBBox]
  $root setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach clock_net [list [$bterm getNet] [[$root findITerm X] getNet]] {
    $clock_net setSigType CLOCK
    if {$rule ne "NULL"} {
      $clock_net setNonDefaultRule $rule
    }
  }
  puts "clock_root: $port drove $branches tree buffers, now [$root getName], a $::env(CLOCK_ROOT_CELL) beside its pin"
}

# Legalize and time
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_scenes $::env(STAGE_DIR)/clock_root.timing.txt

save_stage clock_root
