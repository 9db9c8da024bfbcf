# Trials of the place and route tool: a change that can be taken back, wires and all
# flow/eco2.tcl routes in rounds and takes each round back until the router moves no net outside the change.
proc pnr_trial_begin {} {
  begin_trial
}
proc pnr_trial_keep {} {
  end_trial -keep
}
proc pnr_trial_undo {} {
  end_trial -undo
}
