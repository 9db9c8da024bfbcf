# Picture of the routed design

foreach lef [concat $::env(TECH_LEF) $::env(LEF_FILES)] {
  read_lef $lef
}
read_def $::env(STAGE_INPUT_DEF)
save_image -width 2000 $::env(STAGE_DIR)/routed.png
