# Layout picture of a stage, in openroad

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
save_image -resolution 0.05 $::env(IMAGE_FILE)
