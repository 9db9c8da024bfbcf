# Exception coverage report

source [file join [file dirname [info script]] .. flow open_corners.tcl]
set mode $::env(EXCEPTION_MODE)
set output $::env(EXCEPTION_REPORT)

# Name the endpoint class that each exception's reason allows
# Sections are keyed by the first comment line of their block in the SDC. Each class is a list of endpoint patterns,
# matched against "register/pin" with bit indices and the register suffix of synthesis ($_DFF...) removed.
set classes [dict create \
  "Core reset" [list "reset pins" {*/RESET_B}] \
  "Bus reset into the core" [list "reset synchronizer" {u_host_reset.stage1/RESET_B u_host_reset.stage2/RESET_B}] \
  "Command request" [list "synchronizer first stage" {u_regs.u_sync_core.stage1/D}] \
  "Command word and configuration" [list "core loads on the request" {
    u_regs.nco_step/D u_regs.frame_offset/D u_regs.frames_m1/D u_regs.gain/D u_regs.start0/D u_regs.start1/D
    u_regs.cell_first/D u_regs.cell_last/D u_regs.cmd_npss_start/D u_regs.cmd_nsss_start/D u_regs.abort_q/D
    u_regs.ack_error_q/D}] \
  "Acknowledge and completion" [list "synchronizer first stage" {u_regs.u_sync_toggle.stage1/D}] \
  "Command error and result kind" [list "bus loads on the toggles" {
    u_regs.resp_q/D u_regs.irq_status_q/D u_regs.irq/D u_regs.npss_valid_q/D u_regs.nsss_valid_q/D
    u_regs.peak0_*_q/D u_regs.peak1_*_q/D u_regs.best_*_q/D}] \
  "Results copy" [list "result copies" {u_regs.peak0_*_q/D u_regs.peak1_*_q/D u_regs.best_*_q/D}] \
  "Core ready and status" [list "synchronizer first stage" {u_regs.u_sync_status.stage1/D}] \
  "Scan enable into the bus domain" [list "scan enables" {*/SCE}] \
]

# Record every exception with its file and line as the SDC is read
set ::exceptions {}
proc record_exception {command real args} {
  set where {}
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [string match *.sdc [dict get $frame file]]} {
      set where [list [dict get $frame file] [dict get $frame line]]
      break
    }
  }
  lappend ::exceptions [list $command $where $args]
  uplevel 1 [list $real {*}$args]
}
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis set_disable_timing set_clock_groups} {
  set origin [namespace origin $command]
  set real [namespace qualifiers $origin]::unwrapped_[namespace tail $origin]
  if {"::$command" ne $origin} {
    rename ::$command {}
  }
  rename $origin $real
  interp alias {} $origin {} record_exception $command $real
  if {"::$command" ne $origin} {
    interp alias {} ::$command {} $origin
  }
}
source $::env(SDC_DIR)/$mode.sdc
puts "exception report: $mode has [llength $::exceptions] exceptions"

# Find the heading of the block that holds a line
proc heading {file line} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $lines $index]]
    set above [string trim [lindex $lines [expr {$index - 1}]]]
    if {[string match "#*" $text] && ($index == 0 || $above eq "")} {
      return [string trim [string range $text 1 end]]
    }
  }
  return ""
}

# Print a list of objects by name, shortened to its first few
proc describe {objects} {
  set names {}
  foreach object $objects {
    if {[catch {get_full_name $object} name]} {
      set name [get_name $object]
    }
    lappend names [string map {\\ {}} $name]
  }
  set names [lsort $names]
  if {[llength $names] > 3} {
    return "[join [lrange $names 0 1] { }] and [expr {[llength $names] - 2}] more"
  }
  return [join $names { }]
}

# Sort an endpoint into a kind of pin
proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_property [get_property $pin instance] ref_name]
  set name [get_property $pin lib_pin_name]
  if {[string match RM_IHPSG13_* $cell]} {
    return macro
  }
  if {[string match sg13g2_slgcp* $cell]} {
    return [expr {$name eq "GATE" ? "gate enable" : "gate test enable"}]
  }
  switch -- $name {
    RESET_B {return reset}
    SCE {return "scan enable"}
    SCD {return "scan data"}
    D {return data}
  }
  return other
}

# Take the -from, -through and -to of an exception
proc path_filter {arguments} {
  set filter {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word -> edge key]} {
      incr index
      lappend filter -$key [lindex $arguments $index]
    }
  }
  return $filter
}

# Choose the side on which an exception's paths are still timed
# A hold-only false path leaves its paths timed for setup, so they are found there. A full false path leaves
# them unconstrained.
proc search_side {command arguments} {
  switch -- $command {
    set_max_delay {return {-path_delay max}}
    set_min_delay {return {-path_delay min}}
    set_multicycle_path {return {-path_delay min_max}}
  }
  if {"-hold" in $arguments} {
    return {-path_delay max}
  }
  if {"-setup" in $arguments} {
    return {-path_delay min}
  }
  return {-path_delay max -unconstrained}
}

# Collect the endpoints of every path that an exception names
proc endpoints {filter side} {
  set found {}
  foreach end [find_timing_paths {*}$filter {*}$side -group_path_count 10000000 -endpoint_path_count 1 \
                 -unique_paths_to_endpoint] {
    set pin [get_property $end endpoint]
    dict set found [get_full_name $pin] $pin
  }
  return $found
}

# Report each path exception
set table [open $output w]
puts $table [join {mode file line section command paths endpoints class kinds outside first_outside} \t]
set outside_total 0
set covered {}
foreach exception $::exceptions {
  lassign $exception command where arguments
  lassign $where file line
  set section [heading $file $line]
  set file [file tail $file]
  if {$command ni {set_max_delay set_min_delay set_false_path set_multicycle_path}} {
    puts $table [join [list $mode $file $line $section $command "[describe [lindex $arguments end]] = [lindex $arguments 0]" - \
      "mode setting" - 0 -] \t]
    continue
  }
  set filter [path_filter $arguments]
  set paths [join [lmap {key objects} $filter {format "%s %s" $key [describe $objects]}] " "]
  set found [endpoints $filter [search_side $command $arguments]]
  set kinds {}
  dict for {name pin} $found {
    dict incr kinds [pin_kind $pin]
    dict set covered $name 1
  }
  set class_name unlisted
  set patterns {}
  if {[dict exists $classes $section]} {
    lassign [dict get $classes $section] class_name patterns
  }
  set outside {}
  dict for {name pin} $found {
    set plain [regsub {\$_[A-Z0-9_]+_/} [string map {\\ {}} $name] /]
    set register [regsub -all {\[[0-9]+\]} $plain {}]
    set inside 0
    foreach pattern $patterns {
      if {[string match $pattern $register]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend outside $plain
    }
  }
  set outside [lsort $outside]
  incr outside_total [llength $outside]
  set kind_text [join [lmap {kind count} [lsort -stride 2 $kinds] {format "%s %d" $kind $count}] ", "]
  puts $table [join [list $mode $file $line $section $command $paths [dict size $found] $class_name $kind_text [llength $outside] \
    [expr {[llength $outside] ? [lindex $outside 0] : "-"}]] \t]
  puts [format "exception report: %-6s %s:%-3d %-32s %-15s %5d endpoints (%s), %d outside %s" \
    $mode $file $line $section $command [dict size $found] $kind_text [llength $outside] $class_name]
  foreach name [lrange $outside 0 19] {
    puts "exception report:   outside: $name"
  }
}
puts $table [join [list $mode - - "all exceptions" - - [dict size $covered] - - $outside_total -] \t]
close $table
puts "exception report: $mode, [dict size $covered] endpoints under an exception, $outside_total outside their class"
if {$outside_total > 0} {
  error "exception report: $outside_total endpoints in $mode lie outside the class of their exception, see $output"
}
