# Power of one phase from its switching activity

set out $env(POWER_OUT)
file mkdir $out
set started [clock seconds]

# Read the typical libraries and the layout
foreach lib $env(POWER_LIBS) {
  read_liberty $lib
}
if {[info exists env(POWER_ODB)] && $env(POWER_ODB) ne ""} {
  read_db $env(POWER_ODB)
} else {
  read_lef $env(TECH_LEF)
  foreach lef $env(LEF_FILES) {
    read_lef $lef
  }
  read_def $env(POWER_DEF)
}
read_spef $env(POWER_SPEF)

# Constrain the functional mode
# The constraints expect to be sourced from the checkout's root, as in every other flow step.
set here [pwd]
foreach sdc $env(POWER_SDC) {
  source $sdc
}
cd $here
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
puts "phase_power: design read and constrained after [expr {[clock seconds] - $started}] s"

# Read the activity: nets of the window, or pins for a cross-check
proc plain_name {name} {
  string map {\\ {}} $name
}
set annotated 0
set missing 0
if {[info exists env(POWER_PIN_ACTIVITY)] && $env(POWER_PIN_ACTIVITY) ne ""} {
  # Pin names take the form instance.PIN, densities are per second.
  set source [open $env(POWER_PIN_ACTIVITY)]
  gets $source header
  regexp {window_ns\s+(\S+)} $header -> window_ns
  set activity [dict create]
  while {[gets $source line] >= 0} {
    lassign [split $line \t] name density duty
    dict set activity $name [list [expr {$density * 1e-9}] $duty]
  }
  close $source
  foreach pin [get_pins -hierarchical *] {
    set name [string map {/ .} [plain_name [get_full_name $pin]]]
    if {[dict exists $activity $name]} {
      lassign [dict get $activity $name] density duty
      set_power_activity -pins $pin -density $density -duty $duty
      incr annotated
    } elseif {[get_nets -quiet -of_objects $pin] ne ""} {
      incr missing
    }
  }
  foreach port [all_inputs] {
    set name [plain_name [get_full_name $port]]
    if {[dict exists $activity $name] && [get_property $port name] ni {core_clk hclk}} {
      lassign [dict get $activity $name] density duty
      set_power_activity -input_ports $port -density $density -duty $duty
    }
  }
  puts "phase_power: $annotated pins annotated from pin activity, $missing connected pins without"
} else {
  # Every pin of a net takes the net's activity, as the simulation ran with no cell delays.
  set source [open $env(POWER_NET_ACTIVITY)]
  gets $source header
  regexp {window_ns\s+(\S+)} $header -> window_ns
  set activity [dict create]
  while {[gets $source line] >= 0} {
    lassign [split $line \t] name density duty
    dict set activity $name [list $density $duty]
  }
  close $source
  puts "phase_power: [dict size $activity] nets over a window of $window_ns ns"

  foreach net [get_nets *] {
    set name [plain_name [get_full_name $net]]
    set pins [get_pins -quiet -of_objects $net]
    if {![dict exists $activity $name]} {
      if {[llength $pins]} {
        incr missing
      }
      continue
    }
    lassign [dict get $activity $name] density duty
    if {[llength $pins]} {
      set_power_activity -pins $pins -density $density -duty $duty
      incr annotated [llength $pins]
    }
  }
  foreach port [all_inputs] {
    set name [plain_name [get_full_name $port]]
    if {[dict exists $activity $name] && $name ni {core_clk hclk}} {
      lassign [dict get $activity $name] density duty
      set_power_activity -input_ports $port -density $density -duty $duty
    }
  }
  puts "phase_power: $annotated pins annotated, $missing nets with pins not in the activity"
  if {$missing > 0.01 * [llength [get_nets *]]} {
    error "more than 1% of the nets have no activity"
  }
}

# Classify the instances
set classes [dict create]
foreach inst [all_registers -cells] {
  dict set classes [get_full_name $inst] sequential
}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    dict set classes [get_full_name [$pin instance]] clock
  }
}

# Write the power of each instance
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tclass\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set totals [dict create internal 0.0 switching 0.0 leakage 0.0 total 0.0]
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  set liberty [get_property $inst liberty_cell]
  if {$liberty eq ""} continue
  if {[string match RM_IHPSG13_* $cell]} {
    set class macro
  } elseif {[dict exists $classes $name]} {
    set class [dict get $classes $name]
  } else {
    set class combinational
  }
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [plain_name $name] $cell $class {*}$power] \t]
  foreach key {internal switching leakage total} value $power {
    dict set totals $key [expr {[dict get $totals $key] + $value}]
  }
}
close $table

# Write each register's clock and clock net
set registers [open $out/registers.tsv w]
puts $registers "instance\tclock\tclock_net"
foreach inst [all_registers -cells] {
  set clock_pins [get_pins -quiet -of_objects $inst -filter {is_clock == 1}]
  set clock ""
  set net ""
  foreach pin $clock_pins {
    set clock [lindex [get_property $pin clocks] 0]
    if {$clock ne ""} {
      set clock [get_property $clock full_name]
    }
    set net [plain_name [get_full_name [get_nets -of_objects $pin]]]
  }
  puts $registers [join [list [plain_name [get_full_name $inst]] $clock $net] \t]
}
close $registers

# Write the connections, for the attribution to units
if {[info exists env(POWER_CONNECTIONS)] && $env(POWER_CONNECTIONS) ne ""} {
  set output_ports [dict create]
  foreach port [all_outputs] {
    dict set output_ports [plain_name [get_full_name $port]] 1
  }
  set connections [open $env(POWER_CONNECTIONS) w]
  foreach net [get_nets *] {
    set drivers {}
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
      set inst [plain_name [get_full_name [$pin instance]]]
      if {[get_property $pin direction] eq "output"} {
        lappend drivers $inst
      } else {
        lappend loads $inst
      }
    }
    set name [plain_name [get_full_name $net]]
    if {[dict exists $output_ports $name]} {
      lappend loads "port:$name"
    }
    if {[llength $drivers]} {
      puts $connections [join [list $name [join $drivers " "] [join $loads " "]] \t]
    }
  }
  close $connections
}

# Report the totals
set summary [open $out/power.txt w]
puts $summary "window_ns $window_ns"
foreach key {internal switching leakage total} {
  puts $summary [format "%s_mw %.6f" $key [expr {[dict get $totals $key] * 1e3}]]
}
puts $summary "annotated_pins $annotated"
puts $summary "missing_nets $missing"
close $summary
report_power
puts "phase_power: done after [expr {[clock seconds] - $started}] s"
