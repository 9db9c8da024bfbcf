# Failing endpoints at the slow corner in func, with each path's logic depth, wire, clock skew and OCV
# One row per endpoint with setup slack under CLASS_SLACK_MAX (ns, 0 for the failing ones): its unit and class (launch and capture register names without
# bit indices), slack, cells on the data path, the Manhattan length from each driver pin to the next pin on the path,
# the launch and capture clock latencies, and the OCV share: what the 5% derates add to the data path and to both clock
# branches, before the common-path credit that the timer gives back (crpr_ns is 0: this timer does not report it).

source [file join [file dirname [info script]] .. flow open_corners.tcl]
read_sdc $::env(SDC_DIR)/func.sdc
if {[info exists ::env(V3_EXTRA_SDC)]} {
  read_sdc $::env(V3_EXTRA_SDC)
}
foreach item $::env(VIA_RESISTANCE) {
  lassign [split $item :] layer ohms
  set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}
if {$::env(CLASS_PARASITICS) eq "global_route"} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment Metal2 $::env(V3_GRT_ADJUST_METAL2)
  set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
  set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1

proc pin_xy {pin} {
  set inst [get_cells -quiet -of_objects $pin]
  if {$inst eq ""} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    if {$bterm eq "NULL"} { return {} }
    set box [$bterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
  if {$db_inst eq "NULL"} {
    # a name that the timer escapes differently from the database: no place, counted in the summary
    incr ::unplaced
    return {}
  }
  set iterm [$db_inst findITerm [get_property $pin lib_pin_name]]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [$db_inst getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  return [list $x $y]
}

proc class_name {name} {
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub {\$_[A-Za-z0-9_]+_?$} $name {} name
  regsub {/[A-Z_0-9]+$} $name {} name
  return $name
}

proc unit_name {name} {
  if {[regexp {^(g_lane\[\d+\]\.u_lane|u_\w+)\.} $name -> unit]} {
    regsub {g_lane\[\d+\]} $unit {g_lane[*]} unit
    return $unit
  }
  return top
}

set table [open $::env(CLASS_TABLE) w]
puts $table [join {endpoint startpoint unit class slack depth wire_um launch_ns capture_ns skew_ns ocv_ns data_ns crpr_ns} \t]
set count 0
set unplaced 0
foreach end [find_timing_paths -path_delay max -slack_max $::env(CLASS_SLACK_MAX) -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $end slack]
  set endpoint [get_full_name [get_property $end endpoint]]
  set startpoint [get_full_name [get_property $end startpoint]]
  set points [get_property $end points]
  # The data path starts at the launch register's clock pin or at an input port
  set outputs 0
  set wire 0.0
  set previous {}
  set launch {}
  foreach point $points {
    set pin [get_property $point pin]
    if {$launch eq ""} {
      set launch [get_property $point arrival]
    }
    set xy [pin_xy $pin]
    set on_cell [expr {[get_cells -quiet -of_objects $pin] ne ""}]
    if {!$on_cell || [get_property $pin direction] eq "output"} {
      # A driver: a cell output, or the input port that starts the path
      if {$on_cell} {
        incr outputs
      }
      set previous $xy
    } elseif {$previous ne "" && $xy ne ""} {
      set wire [expr {$wire + abs([lindex $xy 0] - [lindex $previous 0]) + abs([lindex $xy 1] - [lindex $previous 1])}]
      set previous {}
    }
  }
  # Cells after the launch register (or after the input port)
  set depth [expr {[get_cells -quiet -of_objects [get_property [lindex $points 0] pin]] ne "" ? $outputs - 1 : $outputs}]
  # Clock latencies at the two register clock pins: late at launch, early at capture, both derated
  set data_arrival [get_property $end arrival]
  set capture_pin [get_property $end endpoint_clock_pin]
  set capture 0.0
  if {$capture_pin ne ""} {
    set capture [get_property $capture_pin arrival_min_rise]
  }
  # The launch clock pin: a register's CLK, or the clock of the macro port that the read data leaves
  set launch 0.0
  set start_pin [get_property [lindex $points 0] pin]
  set start_cell [get_cells -quiet -of_objects $start_pin]
  if {$start_cell ne ""} {
    set clock_name CLK
    regexp {^([AB])_DOUT} [get_property $start_pin lib_pin_name] -> port
    if {[info exists port]} {
      set clock_name ${port}_CLK
      unset port
    }
    set clock_pin [get_pins -quiet [get_full_name $start_cell]/$clock_name]
    if {$clock_pin ne ""} {
      set launch [get_property $clock_pin arrival_max_rise]
    }
  }
  set data [expr {$data_arrival - $launch}]
  # The OCV share before the common-path credit: the late derate (1.05) on the launch clock and the data, the early
  # one (0.95) on the capture clock
  set ocv [expr {($launch + $data) * 0.05 / 1.05 + $capture * 0.05 / 0.95}]
  set crpr 0.0
  puts $table [join [list $endpoint $startpoint [unit_name $endpoint] "[class_name $startpoint] -> [class_name $endpoint]" \
    [format %.3f $slack] $depth [format %.0f [expr {$wire / double($dbu)}]] [format %.3f $launch] [format %.3f $capture] \
    [format %.3f [expr {$capture - $launch}]] [format %.3f $ocv] [format %.3f $data] [format %.3f $crpr]] \t]
  incr count
}
close $table
puts "path classes: $count endpoints under $::env(CLASS_SLACK_MAX) ns of setup slack at func_slow, worst [format %.3f [worst_slack -max]] ns, $unplaced path pins without a place (left out of wire_um)"
