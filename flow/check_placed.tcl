# Placed checks against the floorplan and scan plan

source flow/common.tcl
set checked_db $build/detail_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set checked_db $::env(CHECK_DB)
}
read_db $checked_db
puts "checking $checked_db as $design"

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
source flow/checks.tcl

# Outlines frozen with the RTL of each level (*SUTTON-TCE plan*, sections
# *Floorplan*, *Two-lane derivative*, *1.1 GHz speed grade*, *Power
# recovery of the derivative* and *Spare cells and a metal-only change*), in um
set frozen_outlines {
  tce_tile        {54.432 162.000}
  tce_top         {600.372 171.180}
  tce_top_eco1    {600.372 171.180}
  tce_tile_lanes2 {57.456 170.640}
  tce_top_lanes2  {624.564 179.820}
  tce_tile_lanes2_1100 {57.888 172.800}
  tce_top_lanes2_1100  {628.020 181.980}
  tce_tile_lanes2_lp {57.456 170.640}
  tce_top_lanes2_lp  {624.564 179.820}
  tce_top_lanes2_lp_spares {624.564 179.820}
  tce_top_lanes2_lp_eco2   {624.564 179.820}
}
set tile_channel_max 10.0

set record [open $build/reports/floorplan.txt]
array set floorplan [read $record]
close $record

# Macros of the level, by master
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Utilisation at the floorplan and after placement
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set core_area [expr {$core_area - $area}]
  } else {
    set placed_area [expr {$placed_area + $area}]
  }
}
set start [expr {$floorplan(synth_cell_area) / $core_area}]
set placed [expr {$placed_area / $core_area}]
set name [format "utilisation: %.1f%% at the floorplan, %.1f%% placed" [expr {100 * $start}] [expr {100 * $placed}]]
if {[info exists start_utilisation_range]} {
  set faults {}
  lassign $start_utilisation_range low high
  if {$start < $low || $start > $high} {
    lappend faults [format "starting utilisation %.3f outside %s" $start $start_utilisation_range]
  }
  if {$placed > $placed_utilisation_max} {
    lappend faults [format "placed utilisation %.3f over %s" $placed $placed_utilisation_max]
  }
  check $name $faults
} else {
  not_checked "$name of the core outside the macros" "the plan sets no utilisation range for $design"
}

# Outline
set faults {}
lassign [dict get $frozen_outlines $::env(LEVEL)] frozen_width frozen_height
if {[$die dx] != round($frozen_width * $dbu) || [$die dy] != round($frozen_height * $dbu)} {
  lappend faults "die is not the frozen outline of $frozen_width x $frozen_height um"
}
if {[$die xMin] != 0 || [$die yMin] != 0} {
  lappend faults "die origin is not at 0 0"
}
foreach {key size} [list die_width [$die dx] die_height [$die dy]] {
  if {[info exists floorplan($key)] && round($floorplan($key) * $dbu) != $size} {
    lappend faults "$key differs from the floorplan's $floorplan($key) um"
  }
}
set aspect [expr {double([$core dy]) / [$core dx]}]
if {[info exists core_aspect_range]} {
  lassign $core_aspect_range low high
  if {$aspect < $low || $aspect > $high} {
    lappend faults "aspect outside $core_aspect_range"
  }
}
check [format "outline %s x %s um, core height over width %.2f" [um [$die dx]] [um [$die dy]] $aspect] $faults

# Keep-outs: every cell on a legal site inside the core, and off the hard blockages
# The top's strip has a soft blockage, which takes the strip units and the
# buffers that placement puts there.
set faults {}
set hard_blockages [lsearch -all -inline -not [lmap blockage [$block getBlockages] { expr {[$blockage isSoft] ? "" : $blockage} }] ""]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend faults "[$inst getName] is not placed"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "[$inst getName] lies outside the core"
  }
  foreach blockage $hard_blockages {
    set keep_out [$blockage getBBox]
    if {[$box xMin] < [$keep_out xMax] && [$keep_out xMin] < [$box xMax] && [$box yMin] < [$keep_out yMax] && [$keep_out yMin] < [$box yMax]} {
      lappend faults "[$inst getName] lies on a placement blockage"
    }
  }
}
with_output_to_variable legality { catch {check_placement} }
if {[regexp -nocase {error|violation} $legality]} {
  lappend faults "check_placement: [string trim $legality]"
}
check "keep-outs ([llength $hard_blockages] hard blockages) and legal placement" $faults

# Macros: fixed, the tiles in one row, the SRAMs at the ends with their pins facing the logic
proc number_of {inst} {
  regexp {(\d+)} [$inst getName] -> number
  return $number
}
proc insts_of {pattern master_name} {
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [list [number_of $inst] $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# Side of a macro that its signal pins lie on, west or east
proc pin_side {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && $found} {
      incr [expr {$x < $middle ? "west" : "east"}]
    }
  }
  if {$west && !$east} {
    return west
  } elseif {$east && !$west} {
    return east
  }
  return "west and east"
}

if {[info exists tile_master]} {
  set faults {}
  foreach inst $macros {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
  }

  # Tile row
  set tiles [insts_of $tile_pattern $tile_master]
  set numbers [lmap tile $tiles { number_of $tile }]
  for {set index 0} {$index < [llength $tiles]} {incr index} {
    if {[lindex $numbers $index] != $index} {
      lappend faults "tiles are numbered $numbers, not from 0 up"
      break
    }
  }
  set channels {}
  set previous ""
  foreach tile $tiles {
    set box [$tile getBBox]
    if {[$tile getOrient] ne "R0"} {
      lappend faults "[$tile getName] is [$tile getOrient], not R0"
    }
    if {[$box yMin] != round($floorplan(tile_y) * $dbu)} {
      lappend faults "[$tile getName] at y [um [$box yMin]], not in the row at $floorplan(tile_y) um"
    }
    if {$previous ne ""} {
      set gap [expr {[$box xMin] - [[$previous getBBox] xMax]}]
      lappend channels [um $gap]
      if {$gap <= 0} {
        lappend faults "[$tile getName] is not east of [$previous getName]"
      } elseif {$gap > round($tile_channel_max * $dbu)} {
        lappend faults "channel of [um $gap] um east of [$previous getName] is over $tile_channel_max um"
      } elseif {$gap != round($floorplan(tile_channel) * $dbu)} {
        lappend faults "channel of [um $gap] um east of [$previous getName], not the floorplan's $floorplan(tile_channel) um"
      }
    }
    set previous $tile
  }
  set row_west [[[lindex $tiles 0] getBBox] xMin]
  set row_east [[[lindex $tiles end] getBBox] xMax]
  check "tile row: [llength $tiles] tiles, channels [lsort -unique $channels] um" $faults

  # SRAM columns
  # Each SRAM rests on the core's bottom or top edge, moved by less than an M4
  # track to put its pins on the tracks.
  set faults {}
  set channel_dbu [expr {round($floorplan(tile_channel) * $dbu)}]
  set tile_names [lmap tile $tiles { $tile getName }]
  set m4 [$tech findLayer M4]
  set track_step [$m4 getPitch]
  set input_rams [insts_of $input_ram_pattern $sram_master]
  set output_rams [insts_of $output_ram_pattern $sram_master]
  if {[llength $input_rams] != 4 || [llength $output_rams] != 2} {
    lappend faults "[llength $input_rams] input and [llength $output_rams] output SRAMs, not 4 and 2"
  }
  set west_columns [lsort -integer -unique [lmap ram $input_rams { [$ram getBBox] xMin }]]
  foreach ram [concat $input_rams $output_rams] {
    set box [$ram getBBox]
    set name [$ram getName]
    if {[$box yMin] - [$core yMin] >= $track_step && [$core yMax] - [$box yMax] >= $track_step} {
      lappend faults "$name is on neither the bottom nor the top edge of the core"
    }
    if {$ram in $input_rams} {
      set facing [expr {[$box xMin] == [lindex $west_columns 0] ? "east" : "west"}]
    } else {
      if {[$box xMin] - $row_east - $channel_dbu < round($end_channel_min * $dbu)} {
        lappend faults "$name leaves a logic channel under $end_channel_min um east of the row's channel"
      }
      set facing west
    }
    if {[pin_side $ram] ne $facing} {
      lappend faults "$name has its pins on the [pin_side $ram] side, not facing the logic to the $facing"
    }
  }
  set sram_width [[[lindex $input_rams 0] getMaster] getWidth]
  if {[llength $west_columns] != 2 || [lindex $west_columns 0] != [$core xMin]} {
    lappend faults "input SRAMs are not in two columns from the core's west edge"
  } elseif {[lindex $west_columns 1] - [lindex $west_columns 0] - $sram_width < round($end_channel_min * $dbu)} {
    lappend faults "the west logic channel between the SRAM columns is under $end_channel_min um"
  } elseif {$row_west - [lindex $west_columns 1] - $sram_width < $channel_dbu} {
    lappend faults "the east SRAM column leaves less than the row's channel to [lindex $tile_names 0]"
  }
  foreach ram $output_rams {
    if {[$core xMax] - [[$ram getBBox] xMax] >= $track_step} {
      lappend faults "[$ram getName] is not at the core's east edge"
    }
  }
  check "SRAMs: [llength $input_rams] at the west end in columns at [lmap x $west_columns { um $x }] um, [llength $output_rams] at the east edge, pins facing the logic" $faults
} elseif {[llength $macros]} {
  check "macros" [list "[llength $macros] macros, and the level has no macro plan"]
}

# Pin sides, bus pins in the middle of the sides
proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  set boxes [lmap bpin [$bterm getBPins] { lindex [$bpin getBoxes] 0 }]
  if {[llength $boxes] != 1} {
    error "$name has [llength $boxes] pin shapes"
  }
  return [lindex $boxes 0]
}
proc box_y {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set faults {}
set side_tracks [lmap y [[$block findTrackGrid [$tech findLayer $side_pin_layer]] getGridY] { expr {$y} }]
set side_ports 0
if {[info exists partner_names]} {

  # West ports and their east partners at the same y and on one track
  set pairs 0
  lassign $side_pin_span span_low span_high
  foreach pattern $west_stack {
    foreach port [get_ports $pattern] {
      set west [get_full_name $port]
      set east [string map $partner_names $west]
      set west_box [pin_box $west]
      set east_box [pin_box $east]
      set y [box_y $west_box]
      if {[$west_box xMin] != [$die xMin]} {
        lappend faults "$west is not on the west edge"
      }
      if {[$east_box xMax] != [$die xMax]} {
        lappend faults "$east is not on the east edge"
      }
      if {[box_y $east_box] != $y} {
        lappend faults "$east is not at the y of $west"
      }
      if {[[$west_box getTechLayer] getName] ne $side_pin_layer || [[$east_box getTechLayer] getName] ne $side_pin_layer} {
        lappend faults "$west or $east is not on $side_pin_layer"
      }
      if {$y ni $side_tracks} {
        lappend faults "$west and $east are off the $side_pin_layer tracks"
      }
      if {$y < [$die yMin] + $span_low * [$die dy] || $y > [$die yMin] + $span_high * [$die dy]} {
        lappend faults "$west lies outside the middle of the side edge"
      }
      incr pairs
    }
  }
  set side_ports [expr {2 * $pairs}]
  set pin_summary "$pairs west and east pairs"
} else {

  # Each side's stack in its order, one pin every side_pin_tracks tracks, centred on the core
  set pin_summary {}
  foreach {side stack edge} [list west $west_stack [$die xMin] east $east_stack [$die xMax]] {
    set ports {}
    foreach pattern $stack {
      lappend ports {*}[ports_in_order $pattern]
    }
    set indexes {}
    foreach port $ports {
      set box [pin_box $port]
      if {($side eq "west" && [$box xMin] != $edge) || ($side eq "east" && [$box xMax] != $edge)} {
        lappend faults "$port is not on the $side edge"
      }
      if {[[$box getTechLayer] getName] ne $side_pin_layer} {
        lappend faults "$port is not on $side_pin_layer"
      }
      set index [lsearch -exact $side_tracks [box_y $box]]
      if {$index < 0} {
        lappend faults "$port is off the $side_pin_layer tracks"
      }
      lappend indexes $index
    }
    for {set at 1} {$at < [llength $indexes]} {incr at} {
      if {[lindex $indexes $at] - [lindex $indexes $at-1] != $side_pin_tracks} {
        lappend faults "[lindex $ports $at] is not $side_pin_tracks tracks above [lindex $ports $at-1]"
      }
    }
    set middle [expr {([lindex $side_tracks [lindex $indexes 0]] + [lindex $side_tracks [lindex $indexes end]]) / 2.0}]
    set step [expr {[lindex $side_tracks 1] - [lindex $side_tracks 0]}]
    if {abs($middle - ([$core yMin] + [$core yMax]) / 2.0) > $side_pin_tracks * $step} {
      lappend faults "the $side stack is centred at [um $middle] um, off the core's middle"
    }
    incr side_ports [llength $ports]
    lappend pin_summary "[llength $ports] $side"
  }
  set pin_summary [join $pin_summary ", "]
}
foreach name $south_pins {
  set box [pin_box $name]
  if {[$box yMin] != [$die yMin] || [[$box getTechLayer] getName] ne $south_pin_layer} {
    lappend faults "$name is not on the south edge on $south_pin_layer"
  }
  if {abs(([$box xMin] + [$box xMax]) / 2 - [$die xMin] - [$die dx] / 2) > 0.2 * [$die dx]} {
    lappend faults "$name is away from the middle of the south edge"
  }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
set placed_ports [expr {$side_ports + [llength $south_pins]}]
if {$placed_ports != $signal_ports} {
  lappend faults "$placed_ports ports checked of $signal_ports"
}
check "pins: $pin_summary, [llength $south_pins] south" $faults

# Routing layers: signals up to the top layer, the grid and supply pins up to the supply pin layer
set supply_layer $strap_layer
if {[info exists supply_pin_layer]} {
  set supply_layer $supply_pin_layer
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
set faults {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
        lappend faults "[$net getName] has grid on [$layer getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {!$supply && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend faults "[$bterm getName] has a pin on $layer"
      }
      if {$supply && $layer ne $supply_layer} {
        lappend faults "supply pin [$bterm getName] on $layer"
      }
    }
  }
}
set layer_max [$block getMaxRoutingLayer]
if {$layer_max > $top_level} {
  lappend faults "routing allowed up to level $layer_max"
}
check "routing layers: signals up to $top_layer, grid and supply pins up to $supply_layer" $faults

# Scan chains: each from scan_in[k] through its scan flops, and at the top through the tiles first, to scan_out[k]
# Buffers and inverters that repair put on the chain are passed through.
proc repeated {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isInputSignal] && [$master getType] eq "CORE" && ![$master isSequential]} {
        set inputs [lmap mterm [$master getMTerms] { expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} }]
        if {[tcl::mathop::+ {*}$inputs] == 1 && [set out [[$inst getFirstOutput] getNet]] ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $nets
}
set faults {}
set seen [dict create]
set lengths {}
set chain_order [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  set order {}
  set length 0
  while {$net ne "NULL"} {
    set next {}
    foreach reached [repeated $net] {
      foreach iterm [$reached getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || ([[[$iterm getInst] getMaster] isBlock] && [string match "$scan_in_port\\\[*" $pin])} {
          lappend next $iterm
        }
      }
    }
    if {[llength $next] != 1} {
      if {[llength $next] > 1} {
        lappend faults "chain $chain forks after [llength $order] cells"
      }
      break
    }
    set inst [[lindex $next 0] getInst]
    if {[dict exists $seen [$inst getName]] || [$inst getName] in $order} {
      lappend faults "chain $chain meets [$inst getName] twice"
      break
    }
    lappend order [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      if {[[[lindex $next 0] getMTerm] getName] ne "$scan_in_port\[$chain\]"} {
        lappend faults "chain $chain enters [$inst getName] at [[[lindex $next 0] getMTerm] getName]"
      }
      set net [[$inst findITerm "$scan_out_port\[$chain\]"] getNet]
    } else {
      dict set seen [$inst getName] $chain
      set net [[$inst findITerm QN] getNet]
      incr length
    }
  }
  set ends {}
  if {$net ne "NULL"} {
    foreach reached [repeated $net] {
      lappend ends {*}[lmap bterm [$reached getBTerms] { $bterm getName }]
    }
  }
  if {"$scan_out_port\[$chain\]" ni $ends} {
    lappend faults "chain $chain does not end at $scan_out_port\[$chain\]"
  }
  lappend lengths $length
  dict set chain_order $chain $order
}
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] ne "NULL"} {
    incr scan_flops
  } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    lappend plain_flops [$inst getName]
  }
}
if {[dict size $seen] != $scan_flops} {
  lappend faults "[dict size $seen] of $scan_flops scan flops on the chains"
}
foreach name $plain_flops {
  lappend faults "$name is no scan flop"
}
if {![info exists tile_master] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend faults "chain lengths $lengths are not even"
}

# Top: every chain through all tiles west to east, then the east flops, then the west flops
# Each end's flops are shared out evenly over the chains on their own.
if {[info exists tile_master]} {
  set row_middle [expr {($row_west + $row_east) / 2}]
  set part_lengths [dict create east {} west {}]
  dict for {chain order} $chain_order {
    set counts [dict create east 0 west 0]
    set count [llength $tile_names]
    if {[lrange $order 0 $count-1] ne $tile_names} {
      lappend faults "chain $chain passes [lrange $order 0 $count-1], not the tiles west to east"
    }
    set part east
    foreach name [lrange $order $count end] {
      set box [[$block findInst $name] getBBox]
      set side [expr {([$box xMin] + [$box xMax]) / 2 < $row_middle ? "west" : "east"}]
      if {$side eq "east" && $part eq "west"} {
        lappend faults "chain $chain comes back east to $name after the west flops"
        break
      }
      set part $side
      dict incr counts $side
    }
    dict for {side count} $counts {
      dict lappend part_lengths $side $count
    }
  }
  dict for {side counts} $part_lengths {
    if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
      lappend faults "the $side flops are not shared evenly: $counts"
    }
  }
}

# Order of each chain as the stitch recorded it for the scan shift
set chain_file $build/scan_chains.txt
if {![file exists $chain_file]} {
  lappend faults "no chain record $chain_file"
} else {
  set recorded [dict create]
  set stream [open $chain_file]
  foreach line [split [read $stream] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    # Split on spaces, because the names hold backslashes that a Tcl list would drop
    # The tile's record has no part column.
    set fields [regexp -all -inline {\S+} $line]
    if {[string is integer [lindex $fields 1]]} {
      set fields [linsert $fields 1 flops]
    }
    lassign $fields chain part position name
    if {$part eq "tiles"} {
      dict lappend recorded $chain {*}[split $name ,]
    } else {
      dict lappend recorded $chain $name
    }
  }
  close $stream
  dict for {chain order} $chain_order {
    if {![dict exists $recorded $chain]} {
      lappend faults "chain $chain is missing from $chain_file"
    } elseif {[dict get $recorded $chain] ne $order} {
      set at 0
      foreach want [dict get $recorded $chain] have $order {
        if {$want ne $have} {
          break
        }
        incr at
      }
      lappend faults "chain $chain leaves the recorded order at position $at ($have, recorded $want)"
    }
  }
}
set tile_part ""
if {[info exists tile_master]} {
  set tile_part ", after [llength $tiles] tiles, east [dict get $part_lengths east] and west [dict get $part_lengths west]"
}
check "scan: $scan_chains chains of $lengths flops$tile_part, in the recorded order" $faults

# Clock gates and flavours
set clock_gates 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match ICG* $name]} {
    incr clock_gates
  }
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [[$inst getMaster] isEndCap] || [[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
if {[info exists floorplan(clock_gates)]} {
  check "clock gates: $clock_gates" [expr {$clock_gates != $floorplan(clock_gates) ? [list "$floorplan(clock_gates) in the netlist"] : {}}]
} else {
  not_checked "clock gates: $clock_gates" "the floorplan of $design records no count from the netlist"
}
set share [expr {double($slvt) / $cells}]
check [format "SLVT share %.1f%% of %d cells" [expr {100 * $share}] $cells] \
  [expr {$share > $slvt_share_max ? [list "over $slvt_share_max"] : {}}]

if {$failures} {
  error "$failures placed checks failed"
}
puts "all placed checks pass"
