# Engine top power grid

source flow/common.tcl
load_design floorplan

# Join every cell's and macro's supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and M5 straps over the top's own cells, M6 to M9 straps over the whole die
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
foreach {layer figures} $upper_straps {
  lassign $figures width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Join the layers
# The default via arrays break the cut spacing of V6 and of V8, so both
# get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]
add_pdn_connect -grid core -layers [list $strap_layer M6]
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles: their M5 supply pins meet the M6 straps
define_pdn_grid -name tiles -macro -cells $tile_master
add_pdn_connect -grid tiles -layers {M5 M6}

# SRAMs: M5 straps across their M4 supply stripes, up to the M6 straps
define_pdn_grid -name srams -macro -cells $sram_master
add_pdn_stripe -grid srams -layer M5 -width $strap_width -spacing $strap_spacing -pitch $sram_strap_pitch -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# List the bumps' feed points on the M9 straps under each pad
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $supply_pin_layer} {
        dict lappend straps $net_name [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {([$box xMax] - [$box xMin]) / double($dbu)}]]
      }
    }
  }
}

# Centre the bump array on the core
proc bump_centres {low high} {
  set count [expr {int(($high - $low - $::bump_pad) / $::bump_pitch) + 1}]
  set first [expr {($low + $high - ($count - 1) * $::bump_pitch) / 2}]
  return [lmap index [lsearch -all [lrepeat $count x] x] { expr {$first + $index * $::bump_pitch} }]
}
set columns [bump_centres [expr {[$core xMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}]]
set rows [bump_centres [expr {[$core yMin] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]

set points [dict create VDD {} VSS {}]
set pads [dict create VDD 0 VSS 0]
foreach x $columns column [lsearch -all $columns *] {
  foreach y $rows row [lsearch -all $rows *] {
    set net_name [lindex {VDD VSS} [expr {($row + $column) % 2}]]
    set fed 0
    foreach strap [lsort -unique [dict get $straps $net_name]] {
      lassign $strap centre width
      if {abs($centre - $x) > ($bump_pad - $width) / 2} {
        continue
      }
      set step [expr {($bump_pad - $width) / 4}]
      for {set point 0} {$point <= 4} {incr point} {
        set along [expr {$y - ($bump_pad - $width) / 2 + $point * $step}]
        dict lappend points $net_name [format {["%s", %.3f, %.3f]} $supply_pin_layer $centre $along]
      }
      incr fed
    }
    if {$fed == 0} {
      error "the $net_name pad at ($x, $y) covers no $supply_pin_layer strap of its net"
    }
    dict incr pads $net_name
  }
}

# Write the feed points for the sign-off configuration
set bumps [open $build/reports/bumps.toml w]
puts $bumps "# Bump feed points of the top, written by the top's power grid stage"
puts $bumps "\[power\]"
dict for {net_name list} $points {
  puts $bumps "sources.$net_name = \[\n  [join $list ",\n  "],\n\]"
  puts "[dict get $pads $net_name] pads and [llength $list] feed points on $net_name"
}
close $bumps

save_design pdn
