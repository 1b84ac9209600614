# Engine top global placement with spare cells

source flow/top_global_place.tcl

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Spare cell plan
# A group is placed on each 40 um bin of the top's own cells that holds 8 or
# more, and smaller groups are added until every own cell lies within 30 um
# of a group, measured along x and y as the router wires. The port groups
# sit beside the cells that read the stream ports, and hold a buffer for
# each port that a change may newly read, since every port must meet a
# buffer before any logic. Every group but the small ones holds delay cells,
# because a change that only rewires cannot add hold buffers.
set spare_bin 40.0
set spare_bin_cells 8
set spare_reach 30.0
set spare_tie TIELOx1_ASAP7_75t_L
set spare_flop SDFHx1_ASAP7_75t_L
set spare_mixes {
  bin {
    INVx2 1 BUFx4 1 NAND2x2 1 NOR2x2 1 AND2x2 1 OR2x2 1 AOI21x1 1 OAI21x1 1
    XOR2x2 1 AO22x1 1 HB1xp67 1 SDFHx1 2
  }
  small {
    INVx2 1 NAND2x2 1 NOR2x2 1
  }
  port {
    NOR4xp75 2 NAND4xp75 2 AND4x2 2 OR4x2 2 AND3x2 1 OR3x2 1 NOR2x2 2 NAND2x2 2
    AND2x4 2 OR2x4 2 AO21x2 2 OA21x2 1 XOR2x2 1 AO22x2 1 INVx3 2 BUFx4 2 BUFx2 8 HB1xp67 2
    HB2xp67 2 SDFHx1 2
  }
}
set spare_ports {u_writer s_axis_* u_reader m_axis_*}

# Gather the top's own cells and where they are
set own {}
foreach inst [logic_insts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend own [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
puts "spares: [llength $own] own cells after global placement"

# Pick the own cell nearest a point
proc nearest_cell {cells x y} {
  set best {}
  foreach cell $cells {
    set distance [expr {abs([lindex $cell 1] - $x) + abs([lindex $cell 2] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance {*}$cell]
    }
  }
  return [lrange $best 1 end]
}

# Place a group on each full bin, at the own cell nearest the bin's centroid
set bins [dict create]
foreach cell $own {
  lassign $cell inst x y
  dict lappend bins [list [expr {int($x / $spare_bin)}] [expr {int($y / $spare_bin)}]] $cell
}
set groups {}
foreach key [lsort -dictionary [dict keys $bins]] {
  set cells [dict get $bins $key]
  if {[llength $cells] < $spare_bin_cells} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $cells {
    set sum_x [expr {$sum_x + [lindex $cell 1]}]
    set sum_y [expr {$sum_y + [lindex $cell 2]}]
  }
  set centre [nearest_cell $cells [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
  lappend groups [list bin [lindex $centre 1] [lindex $centre 2]]
}

# Distance from a point to the nearest group
proc group_distance {groups x y} {
  set best 1e12
  foreach group $groups {
    set best [expr {min($best, abs([lindex $group 1] - $x) + abs([lindex $group 2] - $y))}]
  }
  return $best
}

# Add small groups where own cells lie out of reach, each on the cell
# that brings the most of them within reach
set uncovered {}
foreach cell $own {
  if {[group_distance $groups [lindex $cell 1] [lindex $cell 2]] > $spare_reach} {
    lappend uncovered $cell
  }
}
while {[llength $uncovered]} {
  set best {}
  foreach cell $uncovered {
    set count 0
    foreach other $uncovered {
      if {abs([lindex $other 1] - [lindex $cell 1]) + abs([lindex $other 2] - [lindex $cell 2]) <= $spare_reach} {
        incr count
      }
    }
    if {$best eq "" || $count > [lindex $best 0]} {
      set best [list $count {*}$cell]
    }
  }
  lassign $best count inst x y
  lappend groups [list small $x $y]
  set left_over {}
  foreach cell $uncovered {
    if {abs([lindex $cell 1] - $x) + abs([lindex $cell 2] - $y) > $spare_reach} {
      lappend left_over $cell
    }
  }
  set uncovered $left_over
}

# Add a port group beside the cells of each end unit that read or drive its stream ports
foreach {unit pattern} $spare_ports {
  set port_cells {}
  foreach cell $own {
    set inst [lindex $cell 0]
    if {![string match "$unit/*" [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
          lappend port_cells $cell
          break
        }
      }
    }
  }
  if {![llength $port_cells]} {
    error "spares: no cell of $unit on the $pattern ports"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $port_cells {
    set sum_x [expr {$sum_x + [lindex $cell 1]}]
    set sum_y [expr {$sum_y + [lindex $cell 2]}]
  }
  set centre [nearest_cell $port_cells [expr {$sum_x / [llength $port_cells]}] [expr {$sum_y / [llength $port_cells]}]]
  lappend groups [list port [lindex $centre 1] [lindex $centre 2] $unit]
  puts [format "spares: port group of %s at %.1f %.1f um beside %d port cells" $unit [lindex $centre 1] [lindex $centre 2] \
    [llength $port_cells]]
}

# Row nearest a point
# The macros cut the rows into pieces, so the distance counts along x too.
set rows [$block getRows]
proc nearest_row {rows x y} {
  set best ""
  foreach row $rows {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y) + max(0, [$box xMin] - $x, $x - [$box xMax])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  return $best
}

# Make each group's cells on one row at its point, inputs on tie cells
# beside them and outputs open
# A tie cell drives at most eight inputs, because the repair would buffer a
# longer tie net. The spare gates and ties keep their sizes through every
# repair, and the spare flops are left free for the tree builder, which
# refuses a dont-touch sink. The flops' SI takes a tie until the chains are
# stitched, because the stitch drops an SI net that nothing else reads, with
# its driver, and so the tie nets are left free for the stitch too.
set tie_fanout 8
set db [ord::get_db]
set clock_net [[$block findBTerm clk] getNet]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set map [open $build/reports/spares.txt w]
puts $map "# group kind x y (um of the plan point), then each cell as name master"
set number 0
set spare_count 0
set tie_count 0
foreach group $groups {
  lassign $group kind x y unit
  set name [format "spare_%s%d" $kind $number]
  incr number
  set row [nearest_row $rows [expr {$x * $dbu}] [expr {$y * $dbu}]]
  set row_box [$row getBBox]
  set site [[$row getSite] getWidth]

  set cells {}
  set ties 0
  set tie_loads $tie_fanout
  set index 0
  foreach {base count} [dict get $spare_mixes $kind] {
    for {set copy 0} {$copy < $count} {incr copy} {
      set master [$db findMaster ${base}_ASAP7_75t_L]
      if {$master eq "NULL"} {
        error "spares: no master ${base}_ASAP7_75t_L"
      }
      set inst [odb::dbInst_create $block $master [format "%s_%s_%d" $name [string tolower $base] $index]]
      incr index
      set inputs {}
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$master getName] eq $spare_flop && $pin in {CLK SE}} {
          $iterm connect [expr {$pin eq "CLK" ? $clock_net : $scan_enable_net}]
        } elseif {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }

      # Put all inputs of a cell on one tie, so a flop's D keeps its tie
      # when the stitch takes its SI
      if {$tie_loads + [llength $inputs] > $tie_fanout} {
        set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${name}_tie$ties]
        set tie_net [odb::dbNet_create $block ${name}_tie_low$ties]
        [$tie findITerm L] connect $tie_net
        lappend cells $tie
        incr ties
        set tie_loads 0
      }
      foreach iterm $inputs {
        $iterm connect $tie_net
        incr tie_loads
      }
      lappend cells $inst
    }
  }
  incr tie_count $ties
  foreach inst $cells {
    if {[[$inst getMaster] getName] ne $spare_flop} {
      $inst setDoNotTouch 1
    }
  }

  # Line the cells up on the row, centred on the point, for the legalizer
  set total 0
  foreach inst $cells {
    incr total [[$inst getMaster] getWidth]
  }
  set left [expr {round($x * $dbu - $total / 2.0)}]
  set left [expr {[$row_box xMin] + max(0, ($left - [$row_box xMin]) / $site) * $site}]
  set left [expr {min($left, [$row_box xMax] - $total)}]
  puts -nonewline $map [format "%s %s %.3f %.3f" $name $kind $x $y]
  foreach inst $cells {
    $inst setOrient [$row getOrient]
    $inst setLocation $left [$row_box yMin]
    $inst setPlacementStatus PLACED
    incr left [[$inst getMaster] getWidth]
    puts -nonewline $map " [$inst getName] [[$inst getMaster] getName]"
  }
  puts $map ""
  incr spare_count [expr {[llength $cells] - $ties}]
}
close $map
global_connect

# Report the plan and how far the own cells lie from a group
set farthest 0.0
set total_distance 0.0
foreach cell $own {
  set distance [group_distance $groups [lindex $cell 1] [lindex $cell 2]]
  set farthest [expr {max($farthest, $distance)}]
  set total_distance [expr {$total_distance + $distance}]
}
set kinds [lmap group $groups { lindex $group 0 }]
puts [format "spares: %d groups (%d bin, %d small, %d port), %d spare cells and %d ties, %.1f%% of %d own cells" \
  [llength $groups] [llength [lsearch -all $kinds bin]] [llength [lsearch -all $kinds small]] \
  [llength [lsearch -all $kinds port]] $spare_count $tie_count [expr {100.0 * $spare_count / [llength $own]}] [llength $own]]
puts [format "spares: own cells lie %.1f um from a group on average, %.1f um at most" \
  [expr {$total_distance / [llength $own]}] $farthest]
if {$farthest > $spare_reach} {
  error "spares: an own cell lies $farthest um from the nearest group"
}

report_stage global_place
save_design global_place
