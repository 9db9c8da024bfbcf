# Picture of the area that a change on spare cells touched

foreach lef [concat $::env(TECH_LEF) $::env(LEF_FILES)] {
  read_lef $lef
}
read_def $::env(STAGE_INPUT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The used spare cells, framed with 60 um around them
set handle [open $::env(ECO_USED)]
set used {}
foreach line [split [read $handle] \n] {
  if {$line ne "" && ![string match "#*" $line]} {
    lappend used [lindex $line 0]
  }
}
close $handle
set boxes {}
foreach name $used {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco picture: no cell $name"
  }
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] == 0} {
  error "eco picture: no used spare cell"
}
set margin [expr {60 * $dbu}]
set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]] + $margin}]

# The used cells and the nets on their pins over the cells alone
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
foreach name $used {
  set inst [$block findInst $name]
  gui::highlight_inst $name 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      gui::highlight_net [$net getName] 1
    }
  }
}
save_image -area [list [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] \
  [expr {double($y1) / $dbu}]] -width 1600 $::env(ECO_PICTURE)
exit
