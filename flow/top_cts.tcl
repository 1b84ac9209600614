# Engine top clock tree

source flow/common.tcl
source flow/top_clocks.tcl
load_design detail_place

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Give each SRAM pair a clock tap beside it
# The tree builder would put the SRAMs on one macro tree with the tiles,
# whose pins it clocks a whole tile tree ahead of the registers. Each SRAM
# is paired instead with the SRAM whose clock pin is nearest, and one buffer
# between the two pins drives both. The builder balances the buffer's input
# like a register's clock pin, so the pair lands one buffer after the
# registers on a short net. Taps chosen on a finished tree reached up to
# 132 um to a tree net and came out 15 to 50 ps early once routed.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
set tap_master [[ord::get_db] findMaster $sram_tap_buffer]
set paired {}
foreach inst $srams {
  if {$inst in $paired} {
    continue
  }
  set pin [$inst findITerm $sram_clock_pin]
  set clock_net [$pin getNet]
  if {$clock_net eq "NULL"} {
    error "[$inst getName] has no clock"
  }
  lassign [$pin getAvgXY] found x y
  set partner ""
  set nearest 0
  foreach other $srams {
    if {$other eq $inst || $other in $paired} {
      continue
    }
    lassign [[$other findITerm $sram_clock_pin] getAvgXY] found other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$partner eq "" || $distance < $nearest} {
      set partner $other
      set nearest $distance
    }
  }
  if {$partner eq ""} {
    error "[$inst getName] has no SRAM to pair with"
  }
  lappend paired $inst $partner
  set partner_pin [$partner findITerm $sram_clock_pin]
  lassign [$partner_pin getAvgXY] found partner_x partner_y

  set name [string map {. _} [$inst getName]]_pair_clock
  set tap [odb::dbInst_create $block $tap_master ${name}_tap]
  set tap_net [odb::dbNet_create $block $name]
  $tap_net setSigType CLOCK
  $tap setLocation [expr {int(($x + $partner_x) / 2)}] [expr {int(($y + $partner_y) / 2)}]
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect $clock_net
  [$tap findITerm Y] connect $tap_net
  $pin connect $tap_net
  $partner_pin connect $tap_net
  puts [format "%s and %s on %s at %.1f %.1f um, their clock pins %.1f um apart" [$inst getName] [$partner getName] \
    [$tap getName] [expr {($x + $partner_x) / 2.0 / $dbu}] [expr {($y + $partner_y) / 2.0 / $dbu}] [expr {$nearest / double($dbu)}]]
}

# Build the tree
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -max_skew $clock_max_skew \
  {*}[tool_options clock_tree_synthesis]
estimate_parasitics -placement
set scene [[lindex [get_scenes] 0] name]

# Delay the tile pins that the tree clocks well ahead of the other tiles
# The builder leaves the tile nearest the root about 25 ps early, which
# comes off the hold window of its bus crossings and widens the skew across
# the hierarchy. A buffer in front of such a pin, of the size that lands
# nearest the tiles' median arrival, brings it back in line.
proc tile_pin_arrivals {} {
  set arrivals {}
  foreach tile [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $::tile_master" $::tile_pattern] { get_full_name $cell }]] {
    lassign [rise_arrival [get_pins $tile/$::tile_clock_pin] $::scene] early late
    dict set arrivals $tile [expr {($early + $late) / 2}]
  }
  return $arrivals
}
set arrivals [tile_pin_arrivals]
set sorted [lsort -real [dict values $arrivals]]
set median [expr {([lindex $sorted [expr {([llength $sorted] - 1) / 2}]] + [lindex $sorted [expr {[llength $sorted] / 2}]]) / 2}]
dict for {tile arrival} $arrivals {
  if {$arrival > $median - $tile_pin_balance} {
    continue
  }
  set inst [$block findInst $tile]
  set pin [$inst findITerm $tile_clock_pin]
  lassign [$pin getAvgXY] found x y
  set net [$pin getNet]
  set name [string map {. _} $tile]_clock
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $tile_pin_buffers 0]] ${name}_buffer]
  set out_net [odb::dbNet_create $block $name]
  $out_net setSigType CLOCK
  $buffer setLocation [expr {int($x)}] [expr {int($y) - 2 * $dbu}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  $pin disconnect
  $pin connect $out_net
  set best ""
  foreach master_name $tile_pin_buffers {
    $buffer swapMaster [[ord::get_db] findMaster $master_name]
    estimate_parasitics -placement
    set delayed [dict get [tile_pin_arrivals] $tile]
    if {$best eq "" || abs($delayed - $median) < abs([lindex $best 1] - $median)} {
      set best [list $master_name $delayed]
    }
  }
  lassign $best master_name delayed
  $buffer swapMaster [[ord::get_db] findMaster $master_name]
  puts [format "%s clock delayed from %.1f to %.1f ps by %s, tiles' median %.1f ps" $tile $arrival $delayed $master_name $median]
}
estimate_parasitics -placement

# Join the new buffers' supply pins
global_connect

# Read the constraints again, so the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
tool_hook constraints

# Legalize the tree's buffers
detailed_placement
check_placement

# Report the tree
estimate_parasitics -placement
file mkdir $build/reports
report_clock_latency -digits 1 > $build/reports/cts.latency.rpt
report_clock_latency -include_internal_latency -digits 1 >> $build/reports/cts.latency.rpt
report_clock_skew -digits 1 > $build/reports/cts.skew.rpt
report_clock_skew -hold -digits 1 >> $build/reports/cts.skew.rpt
puts [exec cat $build/reports/cts.latency.rpt $build/reports/cts.skew.rpt]

report_stage cts
report_tile_clocks cts
save_design cts
