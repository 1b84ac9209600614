# Layout picture of a stage, in openroad

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
# Draw at the requested scale, in um a pixel
set resolution 0.05
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
# Leave the supply nets out of a routed picture, whose upper straps would
# cover everything else
set options {}
if {[info exists ::env(IMAGE_HIDE_SUPPLY)]} {
  set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
}
# Draw only a region where IMAGE_AREA gives one, as x0 y0 x1 y1 in um
if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
  lappend options -area $::env(IMAGE_AREA)
}
save_image -resolution $resolution {*}$options $::env(IMAGE_FILE)
