# Clock tree of release 3.0

source [file join [file dirname [info script]] open_corners.tcl]
source [file join [file dirname [info script]] slice_slots.tcl]
# Read every mode with release 2.1's BIST result constraint after it, as sign-off reads them
foreach mode $::env(TIMING_MODES) {
  read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc
  read_sdc -mode $mode $::env(V3_EXTRA_SDC)
}
foreach mode $::env(TIMING_MODES) {
  foreach corner $::corners {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
  }
}
set_mode [lindex $::env(TIMING_MODES) 0]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Plan the macro clocks early
# The macros ask up to 0.93 ns of hold at the slow corner, more than twice a register's clock-to-output. Each macro's
# clock pins therefore get a negative latency of its worst ideal-clock hold miss plus a margin, which the tree builds
# as skew, so that hold repair stays small. The write paths into the macros have over 2 ns of setup to give.
set planned {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set worst 1e9
  foreach pin [get_pins -quiet "$name/*_ADDR* $name/*_DIN* $name/*_MEN $name/*_WEN $name/*_REN $name/*_BIST_*"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  set early [expr {max(0.0, $::env(MACRO_CLOCK_MARGIN) - $worst)}]
  puts [format "cts: %-26s ideal hold slack %6.3f ns, clock planned %5.3f ns early" $name $worst $early]
  if {$early > 0.0} {
    set_clock_latency [expr {-$early}] [get_pins "$name/*_CLK"]
    lappend planned $name $early
  }
}

# Move each clock gate to the middle of its registers
# Global placement puts a gate near its enable logic, and the tree builder then runs the gated branch from there.
# Beside its registers, the gate drives a short subtree, which needs fewer buffers and less clock wire.
if {$::env(CLOCK_GATE_TO_SINKS)} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]] || [$inst isFixed]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set box [$inst getBBox]
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    $inst setLocation $x $y
    incr moved
    puts [format "cts: %s moved %.1f um to the middle of its %d registers" [$inst getName] \
      [ord::dbu_to_microns $distance] [llength $xs]]
  }
  detailed_placement
  estimate_parasitics -placement
  puts "cts: $moved clock gates moved to their registers"
}

# Build the trees
# Leaves drive 8 pins at most, the fanout limit of the library, which holds for clock nets too.
# A cluster spans V3_CTS_CLUSTER_DIAMETER at most, because the builder does not see the banks: at no bound it
# joined read registers of two channels into one leaf and routed it around a bank.
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(V3_CTS_CLUSTER_DIAMETER) \
  -max_slew $::env(CTS_MAX_SLEW) -max_skew $::env(CTS_MAX_SKEW) -latency_as_skew
report_cts -out_file $::env(STAGE_DIR)/cts.tree.txt

# Time the ports against the tree
set ::clock_tree_built 1
foreach mode $::env(TIMING_MODES) {
  read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc
  read_sdc -mode $mode $::env(V3_EXTRA_SDC)
}
estimate_parasitics -placement
puts "cts: after the tree"
report_scenes

# Repair slew, then hold at both corners, then setup
repair_design
set cells [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set hold_cells [expr {[llength [$block getInsts]] - $cells}]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap
set cells [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
incr hold_cells [expr {[llength [$block getInsts]] - $cells}]

# Legalize and join the new cells to the supplies
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report the tree and the timing
puts "cts: after repair"
report_scenes $::env(STAGE_DIR)/cts.timing.txt
report_clock_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts "cts: hold repair added $hold_cells cells"
set clock_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr clock_buffers
  }
}
puts "cts: $clock_buffers clock buffers"

if {[slice_report [slice_slots] $::env(STAGE_DIR)/cts.slices.txt] > 0} {
  error "cts: registers off their slots, see $::env(STAGE_DIR)/cts.slices.txt"
}

save_stage cts
