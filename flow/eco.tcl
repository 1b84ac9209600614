# Engineering change order on the routed level

source flow/common.tcl
source flow/scenes.tcl
load_scenes detail_route

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
set block [ord::get_db_block]

# Read a repair margin, 0 unless the environment sets one
proc eco_margin {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return 0
}
set setup_margin [eco_margin ECO_SETUP_MARGIN]
set hold_margin [eco_margin ECO_HOLD_MARGIN]
set slew_margin [eco_margin ECO_SLEW_MARGIN]
set cap_margin [eco_margin ECO_CAP_MARGIN]
set changes_file ""
if {[info exists ::env(ECO_CHANGES)]} {
  set changes_file $::env(ECO_CHANGES)
}
puts "eco margins: setup $setup_margin ps, hold $hold_margin ps, slew $slew_margin %, capacitance $cap_margin %"
puts "eco changes file: [expr {$changes_file eq "" ? "none" : $changes_file}]"

# Count the endpoints of a scene under a slack
proc endpoints_under {delay scene slack} {
  with_output_to_variable text [list report_checks -path_delay $delay -scenes $scene -slack_max $slack \
    -group_path_count 1000000 -format end]
  return [regexp -all -line {\((MET|VIOLATED)\)\s*$} $text]
}

# Count the endpoints under a margin over every scene
proc failing_endpoints {delay slack} {
  set count 0
  foreach scene [get_scenes] {
    incr count [endpoints_under $delay [$scene name] $slack]
  }
  return $count
}

# Collect the worst slack and the endpoints under each margin at every
# scene, then the slew and load violations
proc timing_state {} {
  set state {}
  foreach scene [get_scenes] {
    set name [$scene name]
    dict set state $name [list [worst_slack -max -scene $name] [endpoints_under max $name $::setup_margin] \
      [worst_slack -min -scene $name] [endpoints_under min $name $::hold_margin]]
  }
  dict set state limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  return $state
}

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

# Time the routed level
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set before [timing_state]
set failing 0
foreach scene [dict keys $before] {
  if {$scene eq "limits"} {
    continue
  }
  lassign [dict get $before $scene] setup_wns setup_count hold_wns hold_count
  puts [format "eco before %-11s setup wns %7.1f ps, %d under margin; hold wns %6.1f ps, %d under margin" \
    $scene $setup_wns $setup_count $hold_wns $hold_count]
  incr failing [expr {$setup_count + $hold_count}]
}
lassign [dict get $before limits] slew_count cap_count
puts "eco before slew violations $slew_count, capacitance violations $cap_count"
incr failing [expr {$slew_count + $cap_count}]

# Change the level only where something fails or edits are given
# Slew and capacitance margins above 0 ask for a repair too, because the
# count above sees real violations alone.
set added {}
set resized {}
set moved {}
set removed {}
set reroute {}
if {$failing > 0 || $changes_file ne "" || $slew_margin > 0 || $cap_margin > 0} {
  # Note the cells and nets as routed
  set masters {}
  set places {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
  }
  set pins_before [net_pins]

  # Open the incremental routing window
  remove_fillers
  global_route -start_incremental

  # Apply the listed edits
  # The file may name nets in eco_nets whose wires must be routed again
  # though their pins stay, as in a metal-only fix.
  set eco_nets {}
  if {$changes_file ne ""} {
    puts "eco: applying $changes_file"
    source $changes_file
  }

  # Repair what fails after the edits, limits first, then setup and hold
  # Each repair runs only where its own check fails, because hold repair
  # also pads ends that meet hold and would add cells to a clean level.
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0 || $slew_margin > 0 || $cap_margin > 0} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}[tool_options repair_design]
  }
  if {[failing_endpoints max $setup_margin] > 0} {
    repair_timing -setup -setup_margin $setup_margin {*}[tool_options repair_timing]
  }
  if {[failing_endpoints min $hold_margin] > 0} {
    # Pad hold with the kit's delay cells as well as buffers, as behind the tree
    set delay_cells [get_lib_cells -quiet */HB*xp67_ASAP7_75t_*]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $hold_margin {*}[tool_options repair_timing]
    set_dont_use $delay_cells
  }

  # Find the added, resized and removed cells
  set added {}
  set resized {}
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      lappend added $name
      dict set touched $name 1
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend resized $name
      dict set touched $name 1
    }
  }
  set removed {}
  foreach name [dict keys $masters] {
    if {[$block findInst $name] eq "NULL"} {
      lappend removed $name
    }
  }

  # Legalize the new and resized cells alone
  # Every other placed cell is locked for the legalizer and set placed again
  # after it, so cells that the change does not touch keep their sites.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $touched [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  check_placement

  # Find the moved cells and the nets to route again
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && ![dict exists $touched $name] && [dict get $places $name] ne [$inst getLocation]} {
      lappend moved $name
    }
  }
  set pins_after [net_pins]
  set reroute {}
  dict for {net pins} $pins_after {
    if {![dict exists $pins_before $net] || [dict get $pins_before $net] ne $pins} {
      dict set reroute $net 1
    }
  }
  foreach name [concat $resized $moved] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $pins_after [$net getName]]} {
        dict set reroute [$net getName] 1
      }
    }
  }
  foreach name $eco_nets {
    if {[$block findNet $name] eq "NULL"} {
      error "eco: $changes_file names net $name, which the design does not hold"
    }
    dict set reroute $name 1
  }
  set reroute [dict keys $reroute]
  puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved,\
    [llength $removed] removed, [llength $reroute] nets to route again"
}

# Keep the routed database when nothing changed
# A byte copy leaves the released layout exactly as routed.
if {[llength [concat $added $resized $moved $removed $reroute]] == 0} {
  file copy -force $build/detail_route.odb $build/eco.odb
  file copy -force $build/detail_route.def $build/eco.def
  file copy -force $build/reports/detail_route.drc.rpt $build/reports/eco.drc.rpt
  # Date the copies now, because the copy keeps the routed files' times and
  # make would then find the stage out of date on every run
  foreach file [list $build/eco.odb $build/eco.def $build/reports/eco.drc.rpt] {
    file mtime $file [clock seconds]
  }
  set after $before
  puts "eco: no change, saved eco as a copy of detail_route"
} else {
  # Route the changed nets again
  # Their wires are dropped so the detailed router takes them up afresh from
  # the new guides, and it loads every other wire as it stands.
  foreach name $reroute {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build/reports/eco.router.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer {*}[tool_options detailed_route]

  save_design eco

  # Check the saved wiring against the rules
  drt::check_drc -output_file $build/reports/eco.drc.rpt

  # Time the changed level
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  set after [timing_state]
}

# Write what changed, and the timing before and after
proc few_names {names} {
  if {[llength $names] == 0} {
    return ""
  }
  if {[llength $names] <= 20} {
    return ": [join [lsort $names] {, }]"
  }
  return ", first: [join [lrange [lsort $names] 0 9] {, }]"
}
set changes [open $build/reports/eco.changes.txt w]
puts $changes "margins: setup $setup_margin ps, hold $hold_margin ps, slew $slew_margin %, capacitance $cap_margin %"
puts $changes "changes file: [expr {$changes_file eq "" ? "none" : $changes_file}]"
if {[llength [concat $added $resized $moved $removed $reroute]] == 0} {
  puts $changes "no change: eco.odb is a copy of detail_route.odb"
}
puts $changes "cells added [llength $added][few_names $added]"
puts $changes "cells resized [llength $resized][few_names $resized]"
puts $changes "cells moved [llength $moved][few_names $moved]"
puts $changes "cells removed [llength $removed][few_names $removed]"
puts $changes "nets rerouted [llength $reroute][few_names $reroute]"
foreach scene [dict keys $before] {
  if {$scene eq "limits"} {
    continue
  }
  lassign [dict get $before $scene] setup_wns setup_count hold_wns hold_count
  lassign [dict get $after $scene] new_setup_wns new_setup_count new_hold_wns new_hold_count
  puts $changes [format "%-11s setup wns %7.1f -> %7.1f ps, under margin %d -> %d; hold wns %6.1f -> %6.1f ps, under margin %d -> %d" \
    $scene $setup_wns $new_setup_wns $setup_count $new_setup_count $hold_wns $new_hold_wns $hold_count $new_hold_count]
}
lassign [dict get $after limits] new_slew_count new_cap_count
puts $changes "slew violations $slew_count -> $new_slew_count, capacitance violations $cap_count -> $new_cap_count"
close $changes

# Report the extracted timing and the rule violations
report_scenes eco
exec cat $build/reports/eco.changes.txt >> $build/reports/eco.scenes.txt
report_markers eco "rule violations" $build/reports/eco.drc.rpt
puts [exec cat $build/reports/eco.changes.txt]
