# Engineering change order with power recovery

# Run the level's own ECO stage, then recover power on its result
source $::env(ECO_BASE_SCRIPT)

# Note the cells as they stand
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set area_before [rsz::design_area]

# Group the kit's masters by function and threshold voltage
set size_pattern {^([A-Za-z0-9]+?)x(p?[0-9p]+)(f?)(_ASAP7_75t_[A-Z]+)$}
set families {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp $size_pattern [$master getName] -> base size suffix flavour]} {
      dict lappend families $base$suffix$flavour $master
    }
  }
}

# Find the next smaller master with the same pins, or none
proc smaller_master {master} {
  if {![regexp $::size_pattern [$master getName] -> base size suffix flavour]} {
    return ""
  }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set pins [lsort [lmap term [$master getMTerms] {$term getName}]]
  set found ""
  foreach other [dict get $::families $base$suffix$flavour] {
    set other_area [expr {[$other getWidth] * [$other getHeight]}]
    if {$other_area < $area && [lsort [lmap term [$other getMTerms] {$term getName}]] eq $pins
        && ($found eq "" || $other_area > $found_area)} {
      set found $other
      set found_area $other_area
    }
  }
  return $found
}

# List the logic cells whose output has slack to spare
# Registers, clock gates, ties, delay cells and the clock tree keep their
# sizes, and a cell keeps its threshold voltage, so the SLVT share holds.
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match clk* [$inst getName]]
      || [regexp {^(DFF|SDF|ICG|TIE|HB|DHL|DLL)} [$master getName]]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"} {
      set output $iterm
    }
  }
  if {$output eq ""} {
    continue
  }
  set pin [sta::find_pin "[$inst getName]/[[$output getMTerm] getName]"]
  if {$pin eq "NULL"} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack < 2 * $downsize_floor} {
    continue
  }
  set smaller [smaller_master $master]
  if {$smaller ne ""} {
    lappend candidates [list $slack $inst $pin $master $smaller]
  }
}

# Downsize one step each, most slack first
# A cell goes back to its size where the slack through it falls under the floor.
set downsized 0
foreach entry [lsort -real -decreasing -index 0 $candidates] {
  lassign $entry slack inst pin master smaller
  $inst swapMaster $smaller
  if {[get_property $pin slack_max] < $downsize_floor} {
    $inst swapMaster $master
  } else {
    incr downsized
  }
}
puts "power recovery: $downsized of [llength $candidates] cells with slack over [expr {2 * $downsize_floor}] ps downsized"

# Mend the limits and hold that the smaller cells broke
# Hold goes back to the level's own margin, which the ECO's margins replace,
# because a smaller cell also speeds up the cell that drives it.
source flow/$design.tcl
remove_fillers
global_route -start_incremental
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
  repair_design {*}[tool_options repair_design]
}
if {[failing_endpoints min $hold_margin] > 0} {
  set delay_cells [get_lib_cells -quiet */HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin {*}[tool_options repair_timing]
  set_dont_use $delay_cells
}

# Find the resized and added cells
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set touched $name 1
  }
}
puts "power recovery: [dict size $touched] cells resized or added"

# Legalize them alone and route their nets again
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

set nets {}
foreach name [dict keys $touched] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "power recovery: [dict size $nets] nets to route again"
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_power.router.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer {*}[tool_options detailed_route]

save_design eco
drt::check_drc -output_file $build/reports/eco.drc.rpt

# Time the recovered level
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set report [open $build/reports/eco_power.txt w]
puts $report [format "downsized %d of %d candidates, cells resized or added %d, nets routed again %d" \
  $downsized [llength $candidates] [dict size $touched] [dict size $nets]]
puts $report [format "cell area %.1f to %.1f um2" [expr {$area_before * 1e12}] [expr {[rsz::design_area] * 1e12}]]
foreach scene [get_scenes] {
  set name [$scene name]
  puts $report [format "%-11s setup wns %7.1f ps, hold wns %6.1f ps" $name \
    [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
}
close $report
puts [exec cat $build/reports/eco_power.txt]
report_scenes eco_power
