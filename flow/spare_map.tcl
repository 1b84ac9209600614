# Spare cell map of a routed top

source flow/common.tcl
load_design final

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set reach 30.0

# Read the plan that global placement wrote
set planned {}
set plan [open $build/reports/spares.txt]
while {[gets $plan line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  set cells [lrange $line 4 end]
  dict set planned [lindex $line 0] [list [lindex $line 1] [dict keys $cells]]
}
close $plan

# Gather each group's cells as placed, and check their wiring
# A spare is free with its inputs on the group's tie and its output open,
# or used, with its output on a net of the change.
set failures 0
set groups {}
set report [open $build/reports/spare_map.txt w]
puts $report "# group kind cells free used x_min y_min x_max y_max (um)"
dict for {group entry} $planned {
  lassign $entry kind names
  set x_min 1e12
  set y_min 1e12
  set x_max -1e12
  set y_max -1e12
  set free 0
  set used {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "spare map FAIL: $name of $group is gone"
      incr failures
      continue
    }
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin] / double($dbu))}]
    set y_min [expr {min($y_min, [$box yMin] / double($dbu))}]
    set x_max [expr {max($x_max, [$box xMax] / double($dbu))}]
    set y_max [expr {max($y_max, [$box yMax] / double($dbu))}]
    set master [$inst getMaster]
    if {[string match *_tie* $name] || [$master isSequential]} {
      continue
    }
    set tied 1
    set output_net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![string match ${group}_tie_low* [[$iterm getNet] getName]]} {
        set tied 0
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output_net [[$iterm getNet] getName]
      }
    }
    if {$tied && $output_net eq ""} {
      incr free
    } elseif {$output_net ne ""} {
      lappend used "$name [$master getName] $output_net"
    } else {
      puts "spare map FAIL: $name has an input off its tie and an open output"
      incr failures
    }
  }
  lappend groups [list $group [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]]
  puts $report [format "%s %s %d %d %d %.3f %.3f %.3f %.3f" $group $kind [llength $names] $free [llength $used] \
    $x_min $y_min $x_max $y_max]
  foreach entry $used {
    puts $report "  used $entry"
  }
}

# Measure how far each own cell lies from the nearest group's centre
set own 0
set farthest 0.0
set beyond 0
set total 0.0
foreach inst [logic_insts] {
  if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set best 1e12
  foreach group $groups {
    set best [expr {min($best, abs([lindex $group 1] - $x) + abs([lindex $group 2] - $y))}]
  }
  incr own
  set total [expr {$total + $best}]
  set farthest [expr {max($farthest, $best)}]
  if {$best > $reach} {
    incr beyond
  }
}
set names [concat {*}[lmap {group entry} $planned { lindex $entry 1 }]]
set ties [llength [lsearch -all $names *_tie*]]
set spares [expr {[llength $names] - $ties}]
set summary [format "spare map: %d groups, %d spare cells and %d ties, %.1f%% of %d own cells; own cells %.1f um from a group on average, %.1f um at most, %d beyond %.0f um" \
  [dict size $planned] $spares $ties [expr {100.0 * $spares / $own}] $own [expr {$total / $own}] $farthest $beyond $reach]
puts $report $summary
close $report
puts $summary
if {$failures} {
  puts "spare map FAIL: $failures faults"
  exit 1
}
puts "spare map PASS"
