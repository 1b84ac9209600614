# Placed checks against the floorplan and scan plan

source flow/common.tcl
set checked_db $build/detail_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set checked_db $::env(CHECK_DB)
}
read_db $checked_db

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
source flow/checks.tcl

# Utilisation at the floorplan and after placement
set record [open $build/reports/floorplan.txt]
array set floorplan [read $record]
close $record
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set start [expr {$floorplan(synth_cell_area) / $core_area}]
set placed [expr {$placed_area / $core_area}]
set faults {}
lassign $start_utilisation_range low high
if {$start < $low || $start > $high} {
  lappend faults [format "starting utilisation %.3f outside %s" $start $start_utilisation_range]
}
if {$placed > $placed_utilisation_max} {
  lappend faults [format "placed utilisation %.3f over %s" $placed $placed_utilisation_max]
}
check [format "utilisation: %.1f%% at the floorplan, %.1f%% placed" [expr {100 * $start}] [expr {100 * $placed}]] $faults

# Outline
set aspect [expr {double([$core dy]) / [$core dx]}]
lassign $core_aspect_range low high
check [format "outline %s x %s um, core height over width %.2f" [um [$die dx]] [um [$die dy]] $aspect] \
  [expr {$aspect < $low || $aspect > $high ? [list "aspect outside $core_aspect_range"] : {}}]

# Keep-outs: every cell on a legal site inside the core, and off the blockages
set faults {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend faults "[$inst getName] is not placed"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "[$inst getName] lies outside the core"
  }
  foreach blockage [$block getBlockages] {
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
check "keep-outs ([llength [$block getBlockages]] blockages) and legal placement" $faults

# Pin sides, partners on one track, bus pins in the middle of the sides
proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  set boxes [lmap bpin [$bterm getBPins] { lindex [$bpin getBoxes] 0 }]
  if {[llength $boxes] != 1} {
    error "$name has [llength $boxes] pin shapes"
  }
  return [lindex $boxes 0]
}
set faults {}
set side_tracks [lmap y [[$block findTrackGrid [$tech findLayer $side_pin_layer]] getGridY] { expr {$y} }]
set pairs 0
lassign $side_pin_span span_low span_high
foreach pattern $west_stack {
  foreach port [get_ports $pattern] {
    set west [get_full_name $port]
    set east [string map $partner_names $west]
    set west_box [pin_box $west]
    set east_box [pin_box $east]
    set y [expr {([$west_box yMin] + [$west_box yMax]) / 2}]
    if {[$west_box xMin] != [$die xMin]} {
      lappend faults "$west is not on the west edge"
    }
    if {[$east_box xMax] != [$die xMax]} {
      lappend faults "$east is not on the east edge"
    }
    if {([$east_box yMin] + [$east_box yMax]) / 2 != $y} {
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
foreach name $south_pins {
  set box [pin_box $name]
  if {[$box yMin] != [$die yMin] || [[$box getTechLayer] getName] ne $south_pin_layer} {
    lappend faults "$name is not on the south edge on $south_pin_layer"
  }
  if {abs(([$box xMin] + [$box xMax]) / 2 - [$die xMin] - [$die dx] / 2) > 0.2 * [$die dx]} {
    lappend faults "$name is away from the middle of the south edge"
  }
}
set signal_ports [llength [lsearch -all -inline -not [lmap bterm [$block getBTerms] { $bterm getSigType }] POWER]]
set signal_ports [expr {$signal_ports - [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getSigType }] GROUND]]}]
set placed_ports [expr {2 * $pairs + [llength $south_pins]}]
if {$placed_ports != $signal_ports} {
  lappend faults "$placed_ports ports checked of $signal_ports"
}
check "pins: $pairs west and east pairs, [llength $south_pins] south" $faults

# Routing layers: nothing above the top layer, supply pins on the strap layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set faults {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend faults "[$net getName] has grid on [$layer getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend faults "[$bterm getName] has a pin on $layer"
      }
      if {[$bterm getSigType] in {POWER GROUND} && $layer ne $strap_layer} {
        lappend faults "supply pin [$bterm getName] on $layer"
      }
    }
  }
}
set layer_max [$block getMaxRoutingLayer]
if {$layer_max > $top_level} {
  lappend faults "routing allowed up to level $layer_max"
}
check "routing layers up to $top_layer" $faults

# Scan chains: each from scan_in[k] through every scan flop to scan_out[k]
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
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  set length 0
  while {1} {
    set next ""
    foreach reached [repeated $net] {
      foreach iterm [$reached getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend next [$iterm getInst]
        }
      }
    }
    if {[llength $next] != 1} {
      if {[llength $next] > 1} {
        lappend faults "chain $chain forks after $length flops"
      }
      break
    }
    if {[dict exists $seen [$next getName]]} {
      lappend faults "chain $chain meets [$next getName] twice"
      break
    }
    dict set seen [$next getName] $chain
    set net [[$next findITerm QN] getNet]
    incr length
  }
  set ends {}
  foreach reached [repeated $net] {
    lappend ends {*}[lmap bterm [$reached getBTerms] { $bterm getName }]
  }
  if {"$scan_out_port\[$chain\]" ni $ends} {
    lappend faults "chain $chain does not end at $scan_out_port\[$chain\]"
  }
  lappend lengths $length
}
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] ne "NULL"} {
    incr scan_flops
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    lappend plain_flops [$inst getName]
  }
}
if {[dict size $seen] != $scan_flops} {
  lappend faults "[dict size $seen] of $scan_flops scan flops on the chains"
}
foreach name $plain_flops {
  lappend faults "$name is no scan flop"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend faults "chain lengths $lengths are not even"
}
check "scan: $scan_chains chains of $lengths flops" $faults

# Clock gates and flavours
set clock_gates 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match ICG* $name]} {
    incr clock_gates
  }
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [[$inst getMaster] isEndCap]} {
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
check "clock gates: $clock_gates" [expr {$clock_gates != $floorplan(clock_gates) ? [list "$floorplan(clock_gates) in the netlist"] : {}}]
set share [expr {double($slvt) / $cells}]
check [format "SLVT share %.1f%% of %d cells" [expr {100 * $share}] $cells] \
  [expr {$share > $slvt_share_max ? [list "over $slvt_share_max"] : {}}]

if {$failures} {
  error "$failures placed checks failed"
}
puts "all placed checks pass"
