# Slice report

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] slice_slots.tcl]

if {[slice_report [slice_slots] $::env(SLICE_REPORT)] > 0} {
  error "slice report: registers off their slots or out of order"
}
