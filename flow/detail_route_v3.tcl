# Detailed route of release 3.0

source [file join [file dirname [info script]] open_corners.tcl]
set ::clock_tree_built 1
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

# Take sign-off's resistance for every cut
foreach item $::env(VIA_RESISTANCE) {
  lassign [split $item :] layer ohms
  set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
read_guides $::env(STAGE_DIR)/global_route.guide

# Keep other nets off the spare outputs
# Each output pin gets an obstruction on the keep-out layers along the track that crosses its tallest shape, so that
# a later metal-only change finds a free landing there. The final stage takes them away. They come after global
# routing, which took each for a whole track of its gcell and overflowed beside the adder. A keep-out over the whole
# pin left the tie nets, which run along the cluster on Metal2, 1,255 shorts and spacing faults. The inputs are
# reached through their tie nets' own landings, which a change frees when it cuts the tie.
set keepouts 0
if {$::env(SPARE_PIN_KEEPOUT)} {
  set track_pitch [expr {round($::env(TRACKS_X_PITCH) * $dbu)}]
  set half [expr {round($::env(SPARE_KEEPOUT_WIDTH) * $dbu / 2)}]
  foreach inst [$block getInsts] {
    if {![string match $::env(SPARE_PREFIX)* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "OUTPUT"} continue
      if {[$iterm getNet] ne "NULL"} continue
      set best {}
      set span -1
      foreach shape [$iterm getGeometries] {
        set box [lindex $shape 1]
        set first [expr {([$box xMin] + $track_pitch - 1) / $track_pitch * $track_pitch}]
        for {set x $first} {$x <= [$box xMax]} {incr x $track_pitch} {
          if {[$box dy] > $span} {
            set span [$box dy]
            set best [list $x [$box yMin] [$box yMax]]
          }
        }
      }
      if {$best eq {}} {
        puts "detail_route: no $::env(SPARE_KEEPOUT_LAYERS) track crosses [$inst getName]/[$mterm getName]"
        continue
      }
      lassign $best x y0 y1
      foreach layer_name $::env(SPARE_KEEPOUT_LAYERS) {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] [expr {$x - $half}] $y0 \
          [expr {$x + $half}] $y1
        incr keepouts
      }
    }
  }
}
puts "detail_route: $keepouts keep-outs on $::env(SPARE_KEEPOUT_LAYERS) over the open spare outputs"

# Route on a fixed number of threads
# The thread count changes the order of the router's work, so it is pinned to keep runs repeatable.
set_thread_count $::env(DETAIL_ROUTE_THREADS)
set report $::env(STAGE_DIR)/detail_route.drc.rpt
detailed_route -output_drc $report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -or_seed $::env(DETAIL_ROUTE_SEED) -verbose 1

# Count what the router left
set violations [report_markers $report]
puts "detail_route: $violations violations, report $report"
check_wiring

# Time the routed wires
define_process_corner -ext_model_index 0 nominal
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts "detail_route: extracted timing"
report_scenes $::env(STAGE_DIR)/detail_route.timing.txt

save_stage detail_route
