# Floorplan

source flow/common.tcl
load_design synth

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# Size the core from the synthesised cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_width [expr {sqrt($cell_area / $core_utilisation / $core_aspect)}]
set core_height [expr {$core_width * $core_aspect}]
set die_width [expr {round(($core_width + 2 * $core_margin_x) / $die_step_x) * $die_step_x}]
set die_height [expr {round(($core_height + 2 * $core_margin_y) / $die_step_y) * $die_step_y}]
puts [format "cell area %.1f um2, die %.3f x %.3f um" $cell_area $die_width $die_height]

# Record the synthesised figures that the placed checks hold the layout to
set clock_gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr clock_gates
  }
}
file mkdir $build/reports
set record [open $build/reports/floorplan.txt w]
puts $record "synth_cell_area $cell_area"
puts $record "clock_gates $clock_gates"
close $record

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $::env(TRACKS_TCL)

# Place well taps and end caps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

# Stack the west ports on the middle of the side edges
set west_ports {}
foreach pattern $west_stack {
  lappend west_ports {*}[ports_in_order $pattern]
}
set side_tracks [track_positions $side_pin_layer]
set stack_height [expr {([llength $west_ports] - 1) * $side_pin_tracks}]
set first [expr {[nearest_track $side_tracks [expr {$die_height / 2}]] - $stack_height / 2}]
if {$first < 0 || $first + $stack_height >= [llength $side_tracks]} {
  error "[llength $west_ports] side pins at $side_pin_tracks tracks do not fit the side edge"
}
set pin_width [expr {[[$tech findLayer $side_pin_layer] getWidth] / double($dbu)}]
set west_x [expr {$side_pin_length / 2}]
set east_x [expr {$die_width - $side_pin_length / 2}]
set index $first
foreach west $west_ports {
  set east [string map $partner_names $west]
  if {[llength [get_ports -quiet $east]] != 1 || $east eq $west} {
    error "west port $west has no east partner"
  }
  set y [lindex $side_tracks $index]
  place_pin -pin_name $west -layer $side_pin_layer -location [list $west_x $y] -pin_size [list $side_pin_length $pin_width]
  place_pin -pin_name $east -layer $side_pin_layer -location [list $east_x $y] -pin_size [list $side_pin_length $pin_width]
  incr index $side_pin_tracks
}

# Put clock, reset and scan enable at the middle of the south edge, clear of the straps
set south_tracks [track_positions $south_pin_layer]
set pin_width [expr {[[$tech findLayer $south_pin_layer] getWidth] / double($dbu)}]
set index [expr {[nearest_track $south_tracks [expr {$die_width / 2}]] - ([llength $south_pins] - 1) * $south_pin_tracks / 2}]
foreach name $south_pins {
  while {[on_strap [lindex $south_tracks $index]]} {
    incr index
  }
  place_pin -pin_name $name -layer $south_pin_layer -location [list [lindex $south_tracks $index] [expr {$side_pin_length / 2}]] -pin_size [list $pin_width $side_pin_length]
  incr index $south_pin_tracks
}

# Check that every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}

save_design floorplan
