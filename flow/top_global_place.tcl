# Engine top global placement

source flow/common.tcl
load_design scan_swap

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Find the tiles by the number in their names, and the row's extent
set tiles [dict create]
foreach cell [get_cells -filter "ref_name == $tile_master" $tile_pattern] {
  set name [get_full_name $cell]
  regexp {(\d+)$} $name -> number
  dict set tiles $number [$block findInst $name]
}
set row_west 1e12
set row_east -1e12
set strip_top 1e12
dict for {number tile} $tiles {
  set box [$tile getBBox]
  set row_west [expr {min($row_west, [$box xMin])}]
  set row_east [expr {max($row_east, [$box xMax])}]
  set strip_top [expr {min($strip_top, [$box yMin])}]
}

# Gather the strip's rows and the cells already on them, as {x_min x_max} in each row
set strip_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= $strip_top} {
    lappend strip_rows $row
  }
}
set taken [dict create]
foreach row $strip_rows {
  dict set taken [$row getName] {}
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach row $strip_rows {
    set row_box [$row getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      dict lappend taken [$row getName] [list [$box xMin] [$box xMax]]
    }
  }
}
if {![llength $strip_rows]} {
  error "no rows under the tile row"
}
set strip_bottom [tcl::mathfunc::min {*}[lmap row $strip_rows { [$row getBBox] yMin }]]
set strip_middle [expr {($strip_bottom + $strip_top) / 2.0}]

# Put a cell on the free site nearest a point, counting distance in x and y alike
proc place_in_strip {inst target} {
  global strip_rows taken strip_middle
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row $strip_rows {
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    set row_y [expr {([$row_box yMin] + [$row_box yMax]) / 2.0}]
    set left [$row_box xMin]
    foreach interval [concat [lsort -integer -index 0 [dict get $taken [$row getName]]] [list [list [$row_box xMax] [$row_box xMax]]]] {
      lassign $interval low high
      set right [expr {min($low, [$row_box xMax])}]
      set x [expr {max($left, min(round($target - $width / 2.0), $right - $width))}]
      set x [expr {[$row_box xMin] + int(ceil(double($x - [$row_box xMin]) / $site)) * $site}]
      if {$x >= $left && $x + $width <= $right} {
        set cost [expr {abs($x + $width / 2.0 - $target) + abs($row_y - $strip_middle)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $row $x]
        }
      }
      set left [expr {max($left, $high)}]
    }
  }
  if {$best eq ""} {
    error "no room in the strip for [$inst getName]"
  }
  lassign $best cost row x
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  dict lappend taken [$row getName] [list $x [expr {$x + $width}]]
}

# Fix every cell of the control units at its point in the strip
# The gates beside the registers (reset gates, inverters on the scan flops' QN)
# are fixed with them, as the placer would otherwise push them out of the strip.
set record [open $build/reports/strip_cells.txt w]
puts $record "# instance x y (um), target x (um)"
set fixed 0
foreach {pattern point} $strip_units {
  set found {}
  foreach inst [$block getInsts] {
    regsub {[./$].*} [$inst getName] {} unit
    if {[string match $pattern $unit]} {
      lappend found [list [expr {![[$inst getMaster] isSequential]}] [$inst getName] $inst $unit]
    }
  }
  if {![llength $found]} {
    error "no cell matches $pattern"
  }
  foreach entry [lsort -integer -index 0 [lsort -dictionary -index 1 $found]] {
    lassign $entry gate name inst unit
    if {$point eq "tile"} {
      if {![regexp {(\d+)$} $unit -> number] || ![dict exists $tiles $number]} {
        error "$name names no tile of the row"
      }
      set box [[dict get $tiles $number] getBBox]
      set target [expr {([$box xMin] + [$box xMax]) / 2.0}]
    } else {
      set target [expr {$row_west + $point * ($row_east - $row_west)}]
    }
    place_in_strip $inst $target
    set box [$inst getBBox]
    puts $record [format "%s %.3f %.3f %.3f" $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {$target / $dbu}]]
    incr fixed
  }
}
close $record
puts "fixed $fixed cells of the control units in the strip"

# Fence the units of each end between the die edge and the row's channel
# The tiles cover the core above the strip but for their narrow channels,
# and u_tile0's west pins sit on the row's west edge. Unfenced, the
# feeder's cells that drive those pins pile up against that edge, and the
# density force then pushes about 200 of them east over the tiles, some to
# the east end, where their bus registers miss setup by up to 5 ns. Taking
# the scan and clock nets out of the placer's view does not stop it. The
# fences are taken down after global placement, because legalization would
# push every cell outside the units, the clock tree's and the repairs'
# buffers among them, out of a fence.
set die [$block getDieArea]
set fences {}
set channel [expr {round($tile_channel * $dbu)}]
foreach {end units x_min x_max} [list \
  west $west_units [$die xMin] [expr {$row_west - $channel}] \
  east $east_units [expr {$row_east + $channel}] [$die xMax]] {
  set region [odb::dbRegion_create $block ${end}_end]
  lappend fences $region
  odb::dbBox_create $region $x_min [$die yMin] $x_max [$die yMax]
  set fenced 0
  foreach inst [$block getInsts] {
    regsub {[./$].*} [$inst getName] {} unit
    if {$unit in $units} {
      $region addInst $inst
      incr fenced
    }
  }
  puts [format "fenced %d cells of the %s end in x %.3f to %.3f um" $fenced $end \
    [expr {$x_min / double($dbu)}] [expr {$x_max / double($dbu)}]]
}

# Take scan_out off the last tile until the chains are stitched
# The ports leave on the west edge, so the placer would time and buffer a
# net across the whole row that the stitch replaces.
foreach bterm [$block getBTerms] {
  if {[string match "$scan_out_port\\\[*" [$bterm getName]]} {
    $bterm disconnect
  }
}

# Place, with scan_en left unbuffered
# The placer's timing-driven buffering would build the scan_en tree on a
# half-spread placement, and its buffers then pull flops of the west end
# to the east end. Repair buffers scan_en on the legal placement instead.
set_routing_layers -signal $signal_layers -clock $clock_layers
set scan_enable_net [get_nets -of_objects [get_ports $scan_enable_port]]
set_dont_touch $scan_enable_net
global_placement -timing_driven -density $place_density -overflow $place_overflow {*}[tool_options global_placement]
unset_dont_touch $scan_enable_net
foreach region $fences {
  odb::dbRegion_destroy $region
}

report_stage global_place
save_design global_place
