# Picture of one spare cluster

foreach lef [concat $::env(TECH_LEF) $::env(LEF_FILES)] {
  read_lef $lef
}
read_def $::env(STAGE_INPUT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Frame the cluster with 30 um around it
set cluster {}
foreach inst [$block getInsts] {
  if {[string match "$::env(SPARE_CLUSTER)*" [$inst getName]]} {
    lappend cluster $inst
  }
}
if {[llength $cluster] == 0} {
  error "spare picture: no cell named $::env(SPARE_CLUSTER)*"
}
set margin [expr {30 * $dbu}]
set x0 [expr {[tcl::mathfunc::min {*}[lmap inst $cluster {[$inst getBBox] xMin}]] - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap inst $cluster {[$inst getBBox] yMin}]] - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap inst $cluster {[$inst getBBox] xMax}]] + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap inst $cluster {[$inst getBBox] yMax}]] + $margin}]

# Show the cells alone, with the cluster and its tie nets highlighted
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
foreach inst $cluster {
  gui::highlight_inst [$inst getName] 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      gui::highlight_net [$net getName] 1
    }
  }
}
save_image -area [list [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] \
  [expr {double($y1) / $dbu}]] -width 1600 $::env(SPARE_PICTURE)
exit
