# Exception coverage report of a change with its own constraints
# Runs the release's report with the change's SDC read after each mode's, and with the change's crossing held to
# the spare flops that the change made its first stages (ECO_USED lists them).

set ::eco_sdc $::env(ECO_SDC)
set handle [open $::env(ECO_USED)]
set ::eco_first_stages {}
foreach line [split [read $handle] \n] {
  if {[regexp {^(\S+) flop \S*\.stage1$} $line -> cell]} {
    lappend ::eco_first_stages $cell/D
  }
}
close $handle
if {[llength $::eco_first_stages] == 0} {
  error "exception report: no first stage in $::env(ECO_USED)"
}

rename source ::eco_plain_source
proc source {args} {
  set result [uplevel 1 [list ::eco_plain_source {*}$args]]
  if {[lindex $args end] eq "$::env(SDC_DIR)/$::env(EXCEPTION_MODE).sdc" && [info exists ::classes]} {
    dict set ::classes "ECO 2: the BIST result into hclk" [list "synchronizer first stage" $::eco_first_stages]
    uplevel #0 [list ::eco_plain_source $::eco_sdc]
  }
  return $result
}
::eco_plain_source [file join [file dirname [info script]] exception_report.tcl]
