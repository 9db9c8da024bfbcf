# Spare reach timing

# Time the clocks as built, or ideal before the tree
set ::clock_tree_built [expr {![info exists ::env(REACH_CLOCKS)] || $::env(REACH_CLOCKS) ne "ideal"}]
set out $::env(REACH_OUT)
set mode $::env(REACH_MODE)

# Read the cells and the layout
foreach lef [concat $::env(TECH_LEF) $::env(LEF_FILES)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(REACH_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Load the mode and the parasitics
# A routed layout is extracted once with the kit's rules and its capacitance scaled to the slow corner, as sign-off
# extracts it. The SPEF is kept, so that the other modes read it instead of extracting again. The mode is read after
# the SPEF there, because the port budgets take their reference register from the clock arrivals at that moment.
set parasitics $::env(REACH_PARASITICS)
if {$parasitics eq "placement"} {
  read_sdc $::env(SDC_DIR)/$mode.sdc
  source $::env(RC_FILE)
  estimate_parasitics -placement
} elseif {$parasitics eq "extract"} {
  set spef $::env(REACH_SPEF)
  if {![file exists $spef]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef.nominal
    set in [open $spef.nominal]
    set scaled [open $spef.part w]
    while {[gets $in line] >= 0} {
      if {[string match {\*C_UNIT *} $line]} {
        set line "*C_UNIT [expr {[lindex $line 1] * $::env(SPEF_SCALE_SLOW)}] [lindex $line 2]"
      }
      puts $scaled $line
    }
    close $in
    close $scaled
    file rename -force $spef.part $spef
    file delete $spef.nominal
    puts "spare reach: extracted $spef"
  }
  read_spef $spef
  read_sdc $::env(SDC_DIR)/$mode.sdc
} else {
  error "REACH_PARASITICS must be placement or extract, not $parasitics"
}

# Give a location in um
proc um {value} {
  format %.2f [expr {double($value) / $::dbu}]
}

# Give the centre of a cell, or of the pin where the cell is a macro
proc centre {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Report the worst slack of each path group
set summary [open $out.summary.txt w]
puts $summary "layout $::env(REACH_DEF)"
puts $summary "mode $mode"
puts $summary "parasitics $parasitics"
puts $summary [format "worst %.4f" [worst_slack -max]]
foreach group {core_clk hclk asynchronous} {
  set ends [find_timing_paths -path_delay max -path_group $group -group_path_count 1]
  if {[llength $ends]} {
    puts $summary [format "group %s %.4f %s" $group [expr {[[lindex $ends 0] slack] * 1e9}] \
      [get_full_name [[lindex $ends 0] pin]]]
  }
}

# Write the worst core_clk path and the paths to the traced endpoints
report_checks -path_delay max -path_group core_clk -format json > $out.worst.json
report_checks -path_delay max -path_group core_clk -fields {cap slew fanout} -digits 4 > $out.worst.rpt
# A traced item is an endpoint pin, or a start and an end joined by "->"
set index 0
foreach item $::env(REACH_TRACE) {
  set ends {}
  if {[string first -> $item] >= 0} {
    lassign [split [string map {-> \x01} $item] \x01] from to
    set starts [get_pins -quiet $from]
    if {![llength $starts]} {
      set starts [get_cells -quiet $from]
    }
    set pins [get_pins -quiet $to]
    if {[llength $starts] && [llength $pins]} {
      set ends [find_timing_paths -path_delay max -from $starts -to $pins -group_path_count 1]
    }
    set options [list -from $starts -to $pins]
  } else {
    set pins [get_pins -quiet $item]
    if {[llength $pins]} {
      set ends [find_timing_paths -path_delay max -to $pins -group_path_count 1]
    }
    set options [list -to $pins]
  }
  if {![llength $ends]} {
    puts $summary "trace $item absent"
    continue
  }
  puts $summary [format "trace %s %.4f %s" $item [expr {[[lindex $ends 0] slack] * 1e9}] $out.trace$index.json]
  report_checks -path_delay max {*}$options -format json > $out.trace$index.json
  incr index
}
close $summary
puts "spare reach: $mode on $::env(REACH_DEF), worst [format %.4f [worst_slack -max]] ns"

if {[info exists ::env(REACH_ENDPOINTS)] && $::env(REACH_ENDPOINTS)} {
  # List every timed setup and recovery endpoint with the cell that drives it
  # A port driver has no cell, so the endpoint's own place stands in for it.
  set table [open $out.endpoints.tsv w]
  puts $table [join {pin role clock path_delay slack_ns end_x end_y driver driver_master driver_x driver_y} \t]
  set count 0
  foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [$end pin]
    if {[$pin is_top_level_port]} continue
    set clock [$end target_clk]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [centre $iterm] end_x end_y
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      set driver_name -
      set driver_master -
      lassign [list $end_x $end_y] driver_x driver_y
    } else {
      set driver_name [string map {\\ {}} [[$driver getInst] getName]]
      set driver_master [[[$driver getInst] getMaster] getName]
      lassign [centre $driver] driver_x driver_y
    }
    puts $table [join [list [get_full_name $pin] [$end check_role] [expr {$clock eq "NULL" ? "-" : [get_name $clock]}] \
      [$end is_path_delay] [format %.4f [expr {[$end slack] * 1e9}]] $end_x $end_y \
      $driver_name $driver_master $driver_x $driver_y] \t]
    incr count
  }
  close $table
  puts "spare reach: $count endpoints in $out.endpoints.tsv"

  # List the spare cells
  set table [open $out.spares.tsv w]
  puts $table [join {instance master x y} \t]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $::env(SPARE_PREFIX)* [$inst getName]]} continue
    set box [$inst getBBox]
    puts $table [join [list [$inst getName] [[$inst getMaster] getName] \
      [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]] \t]
    incr count
  }
  close $table
  puts "spare reach: $count spare cells in $out.spares.tsv"
}
