# Metal-only engineering change order on spare cells

source flow/common.tcl
source flow/scenes.tcl
load_scenes detail_route

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# List the pins of every signal net, to find the nets whose pins change
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Note the cells, their places and the pins as routed
set masters {}
set places {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
set pins_before [net_pins]

# Time the base
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set before {}
foreach scene [get_scenes] {
  set name [$scene name]
  dict set before $name [list [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
}

# Centre of an instance in um
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Output pin of a cell
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Spare gates still free: inputs on their group's tie and output open
proc free_spares {} {
  set free {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *_tie* [$inst getName]]
        || [[$inst getMaster] isSequential]} {
      continue
    }
    set output [output_iterm $inst]
    if {$output ne "" && [$output getNet] eq "NULL"} {
      lappend free $inst
    }
  }
  return $free
}

# Map a gate onto the nearest free spare of one of the given masters
# Every input must be named, because an input left on the tie would hold
# the gate's output.
set mapping {}
proc map_gate {gate masters x y connections} {
  set best ""
  foreach inst [free_spares] {
    if {[regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] {}] ni $masters} {
      continue
    }
    lassign [inst_centre $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare of $masters for $gate"
  }
  set inputs {}
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [[$iterm getMTerm] getName]
    }
  }
  set inputs [lsort $inputs]
  if {[lsort [dict keys $connections]] ne $inputs} {
    error "eco: $gate names pins [dict keys $connections], [$best getName] has $inputs"
  }
  $best setDoNotTouch 0
  dict for {pin net} $connections {
    set iterm [$best findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
  set net [odb::dbNet_create [ord::get_db_block] eco_$gate]
  [output_iterm $best] connect $net
  $best setDoNotTouch 1
  lassign [inst_centre $best] spare_x spare_y
  lappend ::mapping [list $gate [$best getName] [[$best getMaster] getName] $spare_x $spare_y $best_distance]
  puts [format "eco: %s on %s (%s) at %.1f %.1f um, %.1f um from its point" $gate [$best getName] \
    [[$best getMaster] getName] $spare_x $spare_y $best_distance]
  return $net
}

# Place of the spare that the last gate took
proc last_spare_place {} {
  return [lrange [lindex $::mapping end] 3 4]
}

# Move one pin to another net
set rewired 0
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
  incr ::rewired
}

# Tie the inputs of every gate that the change leaves without a load
# Such a gate stays in place, because no cell may be removed, and its inputs
# go to the nearest spare tie so it no longer switches.
set orphans {}
proc tie_orphans {} {
  set block [ord::get_db_block]
  set ties {}
  foreach inst [$block getInsts] {
    if {[string match spare_*_tie* [$inst getName]]} {
      lappend ties $inst
    }
  }
  foreach inst [$block getInsts] {
    set output [output_iterm $inst]
    if {$output eq "" || [$output getNet] eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set net [$output getNet]
    if {[$net getBTermCount] > 0 || [llength [$net getITerms]] > 1 || ![dict exists $::pins_before [$net getName]]
        || [llength [dict get $::pins_before [$net getName]]] < 2 || [string match spare_*_tie* [$inst getName]]
        || [$inst getName] in $::orphans} {
      continue
    }
    lassign [inst_centre $inst] x y
    set nearest ""
    foreach tie $ties {
      lassign [inst_centre $tie] tie_x tie_y
      set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $tie
        set nearest_distance $distance
      }
    }
    set tie_net [[$nearest findITerm L] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        rewire $iterm $tie_net
      }
    }
    lappend ::orphans [$inst getName]
  }
}

# Check that no cell was added, removed, resized, moved or turned
proc check_metal_only {} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::masters $name]} {
      lappend changed "$name added"
    } elseif {[dict get $::masters $name] ne [[$inst getMaster] getName]} {
      lappend changed "$name resized"
    } elseif {[dict get $::places $name] ne [list [$inst getLocation] [$inst getOrient]]} {
      lappend changed "$name moved"
    }
  }
  if {[llength [$block getInsts]] != [dict size $::masters]} {
    lappend changed "[expr {[dict size $::masters] - [llength [$block getInsts]]}] cells removed"
  }
  if {[llength $changed]} {
    error "eco: the change is not metal-only: [join [lrange $changed 0 9] {, }]"
  }
}

# Route again the nets whose pins changed since the last round, and only
# those, then time the level
# The change file may edit and route in several rounds, each opened by
# start_round, to measure the new paths before it adds delay.
set rerouted {}
set pins_routed $pins_before
set rounds 0
proc start_round {} {
  global_route -start_incremental
}
proc route_round {} {
  global pins_routed rerouted rounds build bottom_layer top_layer
  set block [ord::get_db_block]
  tie_orphans
  check_metal_only
  set pins_now [net_pins]
  set changed {}
  dict for {name pins} $pins_now {
    if {![dict exists $pins_routed $name] || [dict get $pins_routed $name] ne $pins} {
      lappend changed $name
      dict set rerouted $name 1
    }
  }
  foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  incr rounds
  puts "eco: round $rounds, [llength $::mapping] spares used, $::rewired pins moved, [llength $changed] nets to route"
  global_route -end_incremental
  detailed_route -output_drc $build/reports/eco.router.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer {*}[tool_options detailed_route]
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  set pins_routed $pins_now
}

# Apply the change, and route what it left unrouted
start_round
puts "eco: applying $::env(ECO_CHANGES)"
source $::env(ECO_CHANGES)
if {[net_pins] ne $pins_routed || $rounds == 0} {
  route_round
}
set reroute [dict keys $rerouted]
puts "eco: [llength $orphans] gates left without a load, inputs tied"

save_design eco
drt::check_drc -output_file $build/reports/eco.drc.rpt

# Report the paths through the spares at both corners
set paths [open $build/reports/eco.paths.rpt w]
set changes [open $build/reports/eco.changes.txt w]
puts $changes "changes file: $::env(ECO_CHANGES)"
puts $changes "cells added 0, removed 0, resized 0, moved 0"
puts $changes "spares used [llength $mapping]"
foreach entry $mapping {
  lassign $entry gate name master x y distance
  set pin [get_pins $name/[[[output_iterm [$block findInst $name]] getMTerm] getName]]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts $changes [format "  %-14s %-36s %-20s at %6.1f %6.1f um, %5.1f um from its point, setup %6.1f ps, hold %6.1f ps" \
    $gate $name $master $x $y $distance $setup $hold]
  foreach scene {func_slow func_fast} delay {max min} {
    with_output_to_variable text [list report_checks -path_delay $delay -scenes $scene -through $pin \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1]
    puts $paths $text
  }
}
close $paths
puts $changes "pins moved $rewired in $rounds routing rounds"
puts $changes "gates left without a load [llength $orphans][expr {[llength $orphans] ? ": [join $orphans {, }]" : ""}]"
puts $changes "nets rerouted [llength $reroute]: [join [lsort $reroute] {, }]"
foreach scene [dict keys $before] {
  lassign [dict get $before $scene] setup_wns hold_wns
  puts $changes [format "%-11s setup wns %7.1f -> %7.1f ps; hold wns %6.1f -> %6.1f ps" $scene $setup_wns \
    [worst_slack -max -scene $scene] $hold_wns [worst_slack -min -scene $scene]]
}
close $changes

# Report the extracted timing and the rule violations
report_scenes eco
exec cat $build/reports/eco.changes.txt >> $build/reports/eco.scenes.txt
report_markers eco "rule violations" $build/reports/eco.drc.rpt
puts [exec cat $build/reports/eco.changes.txt]
