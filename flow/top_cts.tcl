# Engine top clock tree

source flow/common.tcl
source flow/top_clocks.tcl
load_design detail_place

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Take the SRAMs off the clock
# The tree builder would put them on one macro tree with the tiles, whose
# pins it clocks a whole tile tree ahead of the registers, which is far
# more lead than an SRAM's reads can give.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set pin [$inst findITerm $sram_clock_pin]
  if {[$pin getNet] eq "NULL"} {
    error "[$inst getName] has no clock"
  }
  $pin disconnect
  lappend srams $inst
}
puts "took [llength $srams] SRAM clock pins off the clock"

# Build the tree
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -max_skew $clock_max_skew \
  {*}[tool_options clock_tree_synthesis]

# Clock each SRAM sram_clock_lead ahead of the registers, through a buffer of its own
# The buffer sits at the driver of the tree net that it taps, or half way
# to the SRAM, so the tree sees one small pin and the buffer drives most of
# the wire. Each tree net within reach is tried in turn, at both places, and
# timed on estimated wires, as is the SRAM's pin straight on a net whose
# driver is near. Of the taps that land within the tolerance, the nearest
# wins, because routing moved the arrival of a far tap by up to
# 90 ps from its estimate, and that of a near one by under 10 ps.
estimate_parasitics -placement
set scene [[lindex [get_scenes] 0] name]
set sum 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  set cell [$pin instance]
  if {![get_property $cell is_macro] && [get_property $cell ref_name] ne $sram_master} {
    lassign [rise_arrival $pin $scene] early late
    set sum [expr {$sum + ($early + $late) / 2}]
    incr count
  }
}
set target [expr {$sum / $count - $sram_clock_lead}]
puts [format "registers' mean clock arrival %.1f ps, SRAM target %.1f ps" [expr {$sum / $count}] $target]

set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getBTermCount] == 0 && [$net getFirstOutput] ne "NULL"} {
    lappend tree_nets $net
  }
}
set buffer_master [[ord::get_db] findMaster $clock_buffer]
foreach inst $srams {
  set pin [$inst findITerm $sram_clock_pin]
  lassign [$pin getAvgXY] found x y
  set name [string map {. _} [$inst getName]]_clock
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set out_net [odb::dbNet_create $block $name]
  $out_net setSigType CLOCK
  [$buffer findITerm Y] connect $out_net
  $pin connect $out_net
  set buffer_in [$buffer findITerm A]
  set taps {}
  foreach net $tree_nets {
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > $sram_clock_reach * $dbu} {
      continue
    }
    $buffer_in connect $net
    foreach share {0.0 0.5} {
      set buffer_x [expr {int($driver_x + $share * ($x - $driver_x))}]
      set buffer_y [expr {int($driver_y + $share * ($y - $driver_y))}]
      $buffer setLocation $buffer_x $buffer_y
      $buffer setPlacementStatus PLACED
      estimate_parasitics -placement
      lassign [rise_arrival [get_pins [$inst getName]/$sram_clock_pin] $scene] early late
      set miss [expr {abs(($early + $late) / 2 - $target)}]
      set reach [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
      lappend taps [list $net $miss [expr {($early + $late) / 2}] $buffer_x $buffer_y $reach]
    }
    $buffer_in disconnect

    # Try the SRAM straight on a near net too, like a register of its own
    set reach [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
    if {$reach <= $sram_direct_reach} {
      $pin disconnect
      $pin connect $net
      estimate_parasitics -placement
      lassign [rise_arrival [get_pins [$inst getName]/$sram_clock_pin] $scene] early late
      lappend taps [list $net [expr {abs(($early + $late) / 2 - $target)}] [expr {($early + $late) / 2}] direct direct $reach]
      $pin disconnect
      $pin connect $out_net
    }
  }
  if {![llength $taps]} {
    error "no clock net within $sram_clock_reach um of [$inst getName]"
  }
  foreach tap [lrange [lsort -real -index 1 $taps] 0 2] {
    lassign $tap net miss arrival buffer_x buffer_y reach
    puts [format "  candidate %s %s, %.0f um, %.1f ps" [$net getName] [expr {$buffer_x eq "direct" ? "direct" : "buffered"}] $reach $arrival]
  }
  set close [lmap tap $taps { if {[lindex $tap 1] <= $sram_clock_tolerance} { set tap } else { continue } }]
  if {[llength $close]} {
    set best [lindex [lsort -real -index 5 $close] 0]
  } else {
    set best [lindex [lsort -real -index 1 $taps] 0]
  }
  lassign $best net miss arrival buffer_x buffer_y reach
  if {$buffer_x eq "direct"} {
    $pin disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out_net
    $pin connect $net
    puts [format "%s on %s, %.0f um away, clock at %.1f ps" [$inst getName] [$net getName] $reach $arrival]
    continue
  }
  $buffer setLocation $buffer_x $buffer_y
  $buffer_in connect $net
  lappend tree_nets $out_net
  puts [format "%s from %s through %s, %.0f um away, clock at %.1f ps" [$inst getName] [$net getName] [$buffer getName] $reach $arrival]
}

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
