# Engine top floorplan

source flow/common.tcl
load_design synth

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Read the macro sizes from their abstracts
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no abstract of $name"
  }
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}
lassign [master_size $tile_master] tile_width tile_height
lassign [master_size $sram_master] sram_width sram_height
puts [format "tile %.3f x %.3f um, SRAM %.3f x %.3f um" $tile_width $tile_height $sram_width $sram_height]

# Find the macros of a pattern, in the order of the number in their names
proc macros_of {pattern master_name} {
  set found {}
  foreach cell [get_cells -filter "ref_name == $master_name" $pattern] {
    set name [get_full_name $cell]
    regexp {(\d+)} $name -> number
    lappend found [list $number [$::block findInst $name]]
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}
set tiles [macros_of $tile_pattern $tile_master]
set input_rams [macros_of $input_ram_pattern $sram_master]
set output_rams [macros_of $output_ram_pattern $sram_master]
if {[llength $input_rams] != 4 || [llength $output_rams] != 2 || [llength $tiles] < 2} {
  error "expected 4 input SRAMs, 2 output SRAMs and a row of tiles, found [llength $input_rams], [llength $output_rams] and [llength $tiles]"
}

# Split the synthesized cell area between the two ends by their registers
# The strip's registers belong to neither end.
proc strip_unit {unit} {
  foreach {pattern point} $::strip_units {
    if {[string match $pattern $unit]} {
      return 1
    }
  }
  return 0
}
set cell_area 0.0
set west_registers 0
set east_registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {![$master isSequential]} {
    continue
  }
  regsub {[./$].*} [$inst getName] {} unit
  if {[strip_unit $unit]} {
    continue
  }
  if {$unit in $east_units} {
    incr east_registers
  } elseif {$unit in $west_units} {
    incr west_registers
  } else {
    error "register [$inst getName] belongs to no end of the row"
  }
}
set west_share [expr {double($west_registers) / ($west_registers + $east_registers)}]
puts [format "cell area %.1f um2, registers %d west and %d east" $cell_area $west_registers $east_registers]

# Rows and heights: the strip, the tile row above it, the SRAM columns
foreach library [$db getLibs] {
  if {[set site [$library findSite $::env(SITE)]] ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_bottom $core_margin_y
set tile_y [snap_up [expr {$core_bottom + $strip_height}] $die_step_y]
set needed [expr {max($tile_y + $tile_height, $core_bottom + 2 * $sram_height)}]
set core_top [expr {$core_bottom + [snap_up [expr {$needed - $core_bottom}] $row_height]}]
set core_height [expr {$core_top - $core_bottom}]
set die_height [expr {$core_top + $core_margin_y}]

# West end: two SRAM columns facing a logic channel
set sram_area [expr {$sram_width * $sram_height}]
set west_area [expr {$west_share * $cell_area / $end_utilisation}]
set west_channel [expr {max($end_channel_min, ($west_area + 4 * $sram_area) / $core_height - 2 * $sram_width)}]
set core_left $core_margin_x
set west_column_x $core_left
set east_column_x [snap_up [expr {$core_left + $sram_width + $west_channel}] $die_step_x]

# Tile row at one pitch, channels no wider than asked
set channel [expr {floor($tile_channel / $die_step_x) * $die_step_x}]
set pitch [snap_up [expr {$tile_width + $channel}] $die_step_x]
set row_x [snap_up [expr {$east_column_x + $sram_width + $channel}] $die_step_x]
set row_end [expr {$row_x + ([llength $tiles] - 1) * $pitch + $tile_width}]

# East end: logic, then the output SRAMs stacked at the core's edge
set east_area [expr {(1 - $west_share) * $cell_area / $end_utilisation}]
set east_channel [expr {max($end_channel_min, ($east_area + 2 * $sram_area) / $core_height - $sram_width)}]
set output_column_x [snap_up [expr {$row_end + $channel + $east_channel}] $die_step_x]
set core_right [expr {$core_left + [snap_up [expr {$output_column_x + $sram_width - $core_left}] $site_width]}]
set die_width [expr {$core_right + $core_margin_x}]
puts [format "die %.3f x %.3f um, tile pitch %.3f um, channels %.3f um" $die_width $die_height $pitch $channel]
puts [format "west channel %.3f um, east logic %.3f um, strip %.3f um" \
  [expr {$east_column_x - $west_column_x - $sram_width}] [expr {$output_column_x - $row_end - $channel}] [expr {$tile_y - $core_bottom}]]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(TRACKS_TCL)

# Move a macro's y by less than a track, up or down, to put its first M4 pin on a track
proc on_track {inst orient y direction} {
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      break
    }
  }
  set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  if {$orient in {MX R180}} {
    set centre [expr {[$master getHeight] / double($::dbu) - $centre}]
  }
  lassign [track_positions M4] first second
  set steps [expr {($y + $centre - $first) / ($second - $first)}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$first + $steps * ($second - $first) - $centre}]
}

# Place the macros and fix them
# The SRAMs are flush with the core's edges, up to the track step of their
# pins, because row pieces under 14 um beside a macro get no tap.
proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-20s %-4s at %.3f %.3f" [$inst getName] $orient [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
}
set upper_y [expr {$core_top - $sram_height}]
lassign $input_rams ram0 ram1 ram2 ram3
place_fixed $ram0 $west_column_x [on_track $ram0 MY $core_bottom up] MY
place_fixed $ram1 $east_column_x [on_track $ram1 R0 $core_bottom up] R0
place_fixed $ram2 $west_column_x [on_track $ram2 MY $upper_y down] MY
place_fixed $ram3 $east_column_x [on_track $ram3 R0 $upper_y down] R0
set index 0
foreach tile $tiles {
  place_fixed $tile [expr {$row_x + $index * $pitch}] $tile_y R0
  incr index
}
lassign $output_rams out0 out1
place_fixed $out0 $output_column_x [on_track $out0 R0 $core_bottom up] R0
place_fixed $out1 $output_column_x [on_track $out1 MX $upper_y down] MX

# Take the rows out of the tile row's band, channels and both end gaps included
set band_left [expr {$east_column_x + $sram_width}]
set band_right [expr {$row_end + $channel}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [to_dbu $tile_y] || [$box xMax] <= [to_dbu $band_left] || [$box xMin] >= [to_dbu $band_right]} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set step [$row_site getWidth]
  set left_sites [expr {([to_dbu $band_left] - [$box xMin]) / $step}]
  set right_x [expr {[$box xMin] + int(ceil(double([to_dbu $band_right] - [$box xMin]) / $step)) * $step}]
  set right_sites [expr {([$box xMax] - $right_x) / $step}]
  set y [$box yMin]
  set x [$box xMin]
  odb::dbRow_destroy $row
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $row_site $x $y $orient HORIZONTAL $left_sites $step
  }
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $row_site $right_x $y $orient HORIZONTAL $right_sites $step
  }
}

# Keep cells out of the channels and gaps, and logic out of the strip
# The strip's blockage is soft, so the tree, reset and repair buffers can
# still be legalised there while global placement leaves it free.
create_blockage -region [list $band_left $tile_y $row_x $core_top]
for {set index 0} {$index < [llength $tiles] - 1} {incr index} {
  set x [expr {$row_x + $index * $pitch + $tile_width}]
  create_blockage -region [list $x $tile_y [expr {$x + $pitch - $tile_width}] $core_top]
}
create_blockage -region [list $row_end $tile_y $band_right $core_top]
if {[to_dbu $core_top] > [to_dbu [expr {$tile_y + $tile_height}]]} {
  create_blockage -region [list $row_x [expr {$tile_y + $tile_height}] $row_end $core_top]
}
create_blockage -soft -region [list $band_left $core_bottom $band_right $tile_y]

# Place well taps and end caps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

# Stack the side ports on the middle of the west and east edges
proc place_stack {patterns x} {
  set ports {}
  foreach pattern $patterns {
    lappend ports {*}[ports_in_order $pattern]
  }
  set tracks [track_positions $::side_pin_layer]
  set span [expr {([llength $ports] - 1) * $::side_pin_tracks}]
  set index [expr {[nearest_track $tracks [expr {($::core_bottom + $::core_top) / 2}]] - $span / 2}]
  if {$index < 0 || $index + $span >= [llength $tracks]} {
    error "[llength $ports] side pins do not fit the edge"
  }
  set width [expr {[[$::tech findLayer $::side_pin_layer] getWidth] / double($::dbu)}]
  foreach port $ports {
    place_pin -pin_name $port -layer $::side_pin_layer -location [list $x [lindex $tracks $index]] \
      -pin_size [list $::side_pin_length $width]
    incr index $::side_pin_tracks
  }
  return [llength $ports]
}
set west_count [place_stack $west_stack [expr {$side_pin_length / 2}]]
set east_count [place_stack $east_stack [expr {$die_width - $side_pin_length / 2}]]
puts "placed $west_count west and $east_count east pins"

# Put clk at the middle of the south edge, rst_n and scan_en beside it, clear of the straps
set south_tracks [track_positions $south_pin_layer]
set pin_width [expr {[[$tech findLayer $south_pin_layer] getWidth] / double($dbu)}]
set index [expr {[nearest_track $south_tracks [expr {$die_width / 2}]] - ([llength $south_pins] - 1) / 2 * $south_pin_tracks}]
foreach name $south_pins {
  while {[on_strap [lindex $south_tracks $index]]} {
    incr index
  }
  place_pin -pin_name $name -layer $south_pin_layer -location [list [lindex $south_tracks $index] [expr {$side_pin_length / 2}]] \
    -pin_size [list $pin_width $side_pin_length]
  incr index $south_pin_tracks
}

# Check that every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}

# Record the figures that later stages and checks read
file mkdir $build/reports
set record [open $build/reports/floorplan.txt w]
puts $record "synth_cell_area $cell_area"
puts $record "die_width $die_width"
puts $record "die_height $die_height"
puts $record "tile_pitch $pitch"
puts $record "tile_channel $channel"
puts $record "tile_y $tile_y"
puts $record "strip_height [expr {$tile_y - $core_bottom}]"
close $record

save_design floorplan
