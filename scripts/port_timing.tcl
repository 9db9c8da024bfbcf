# Port timing of the block or of its Liberty view

set corner $::env(LIB_CORNERS)
set work $::env(PORT_TIMING_DIR)
set wrapper $work/wrapper.v
set input_port {fe_re[0]}
set core_output {dm_re[0]}
set bus_output {ahb_hrdata[0]}
set clocks {core_clk hclk}

# Constrain the measured ports alike on both sides
# There is no driving cell and no uncertainty, so that each figure is the block's own. The view carries its checks
# derated and its delays not, as a top that derates its cells reads them, so both sides take the same derate. The
# period only shifts required times, and setup is taken back from the slack.
set period 100.0
proc constrain_ports {} {
  global clocks period input_port core_output bus_output
  foreach clock $clocks {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  set_timing_derate -early [expr {1.0 - $::env(OCV_DERATE)}]
  set_timing_derate -late [expr {1.0 + $::env(OCV_DERATE)}]
  set_case_analysis 0 [get_ports {test_mode scan_en bist_mode}]
  set_input_delay 0 -clock core_clk [get_ports $input_port]
  set_output_delay 0 -clock core_clk [get_ports $core_output]
  set_output_delay 0 -clock hclk [get_ports $bus_output]
  set_load 0.01 [get_ports [list $core_output $bus_output]]
}

if {[info exists ::env(PORT_TIMING_VIEW)]} {
  set source view

  # Read the view's least clock periods
  # A clock without one is left out here, and the comparison then fails on it.
  set handle [open $::env(PORT_TIMING_VIEW)]
  set text [read $handle]
  close $handle
  set periods {}
  foreach clock $clocks {
    set start [string first "pin(\"$clock\")" $text]
    set end [string first "pin(" $text [expr {$start + 1}]]
    if {$end < 0} {
      set end [string length $text]
    }
    if {$start >= 0 && [regexp {timing_type : minimum_period;[^\}]*values\("([-0-9.eE]+)"\)} \
        [string range $text $start $end] -> value]} {
      dict set periods $clock $value
    } else {
      puts "port timing: $::env(PORT_TIMING_VIEW) gives no least period for $clock"
    }
  }

  # Link the view inside a bare wrapper
  # The wrapper is written from the block's own ports, so the block must be measured first.
  read_liberty $::env(PORT_TIMING_VIEW)
  read_verilog $wrapper
  link_design $::env(DESIGN)_wrapper
  constrain_ports
  set scene {}
} else {
  set source block

  # Load the routed block, with the functional constraints read as the views read them
  rename set_driving_cell set_driving_cell_sdc
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  source [file join [file dirname [info script]] .. flow open_corners.tcl]
  set libraries $::env([string toupper $corner]_LIB_FILES)
  read_sdc -mode func $::env(SDC_DIR)/func.sdc
  set_mode ports
  constrain_ports
  define_scene func -mode func -liberty $libraries
  define_scene ports -mode ports -liberty $libraries
  foreach name {func ports} {
    read_spef -corner $name $::env(STAGE_DIR)/final.$corner.spef
  }
  set scene [list -scenes ports]

  # Take the least clock periods from the block's own paths
  # The report prints two decimals of the time unit, so it is read in picoseconds to keep the view's precision.
  set_cmd_units -time ps
  with_output_to_variable report {report_clock_min_period -scenes func}
  set_cmd_units -time ns
  set periods {}
  foreach {-> clock value} [regexp -all -inline -line {^(\S+) period_min = ([-0-9.]+)} $report] {
    dict set periods $clock [expr {$value / 1000.0}]
  }

  # Write the wrapper around one instance of the block
  set buses {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
      set width [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $bit + 1) : $bit + 1}]
      dict set buses $base [list $direction $width]
    } else {
      dict set buses $name [list $direction 0]
    }
  }
  set out [open $wrapper w]
  puts $out "module $::env(DESIGN)_wrapper ([join [dict keys $buses] {, }]);"
  dict for {name entry} $buses {
    lassign $entry direction width
    puts $out "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
  }
  puts $out "  $::env(DESIGN) u_block ([join [lmap name [dict keys $buses] {format .%s(%s) $name $name}] {, }]);"
  puts $out "endmodule"
  close $out
}

# Take the worst path of one kind
proc worst_path {args} {
  global scene
  set paths [find_timing_paths {*}$scene {*}$args]
  if {[llength $paths] == 0} {
    error "port timing: no path for $args"
  }
  return [lindex $paths 0]
}

# Measure setup and hold at the input, clock to output at both outputs
set rows {}
foreach edge {rise fall} {
  set path [worst_path -${edge}_from [get_ports $input_port] -path_delay max]
  lappend rows [list setup $input_port $edge [expr {$period - [get_property $path slack]}]]
  set path [worst_path -${edge}_from [get_ports $input_port] -path_delay min]
  lappend rows [list hold $input_port $edge [expr {-[get_property $path slack]}]]
  foreach {clock port} [list core_clk $core_output hclk $bus_output] {
    foreach {quantity delay} {clock_to_output_max max clock_to_output_min min} {
      set path [worst_path -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $delay]
      lappend rows [list $quantity $port $edge [get_property $path arrival]]
    }
  }
}
dict for {clock value} $periods {
  lappend rows [list minimum_period $clock - $value]
}

# Write the figures
set out [open $work/$source.tsv w]
puts $out "source\tcorner\tquantity\tport\tedge\tns"
foreach row $rows {
  lassign $row quantity port edge value
  set line [format "%s\t%s\t%s\t%s\t%s\t%.5f" $source $corner $quantity $port $edge $value]
  puts $out $line
  puts "port timing: $line"
}
close $out
