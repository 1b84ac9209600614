# Output drain patch of the stream reader

# Sourced by the eco stage inside its incremental routing window. The edits
# come from the netlist comparison of the release 1.0 and the patched stream
# reader, written to eco1_patch.tcl beside the level's databases.
source $build/eco1_patch.tcl
set eco_block [ord::get_db_block]
set eco_db [ord::get_db]
set eco_prefix "$eco_patch_instance/"
set eco_dbu [[$eco_db getTech] getDbUnitsPerMicron]

# Placement density of the new cells, and the margins and floors of their
# repair on estimated wires, which routing gives back in part; the clock's
# uncertainties are those of the constraints
set eco_placement_density 0.7
set eco_setup_margin 20
set eco_hold_margin 6
set eco_clock_setup_uncertainty 30
set eco_clock_hold_uncertainty 8
set eco_setup_floor 5
set eco_hold_floor 0
set eco_repair_rounds 3

# Added load that a clock leaf may take on top of the sinks it loses, in fF
# The leaves already drive about 40 sinks each, and the clock pins' slew
# limit leaves room for about half that again.
set eco_leaf_added_load 20.0
set eco_clock_pin_load 0.66

proc eco_inst {name} {
  set inst [$::eco_block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: the layout has no cell $name"
  }
  return $inst
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the layout's net for a reference of the patch
# A reference names an old cell's pin, a net of the level above, or a net
# of the patch, which is made on first use.
set eco_new_nets [dict create]
proc eco_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    pin {
      set iterm [[eco_inst $name] findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco1: $name/$pin is not connected in the layout"
      }
      return [$iterm getNet]
    }
    net {
      set net [$::eco_block findNet $name]
      if {$net eq "NULL"} {
        error "eco1: the layout has no net $name"
      }
      # Read an input port through its port buffer, which sign-off asks for
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      set ports [$net getBTerms]
      if {[llength $ports] == 1 && [[lindex $ports 0] getIoType] eq "INPUT" && [llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          set net [[$buffer getFirstOutput] getNet]
        }
      }
      return $net
    }
    new {
      if {![dict exists $::eco_new_nets $name]} {
        dict set ::eco_new_nets $name [odb::dbNet_create $::eco_block "$::eco_prefix$name"]
      }
      return [dict get $::eco_new_nets $name]
    }
    default {
      error "eco1: unknown reference $reference"
    }
  }
}

# Find the nets of every old reference before anything changes
set eco_resolved [dict create]
foreach entry [concat $eco_patch_added_registers $eco_patch_cells] {
  foreach connection [lindex $entry 2] {
    set reference [lindex $connection 1]
    if {[lindex $reference 0] ne "new"} {
      dict set eco_resolved $reference [eco_net $reference]
    }
  }
}
foreach entry $eco_patch_rewires {
  set reference [lindex $entry 2]
  if {[lindex $reference 0] ne "new"} {
    dict set eco_resolved $reference [eco_net $reference]
  }
}
foreach entry $eco_patch_outputs {
  foreach reference $entry {
    if {[lindex $reference 0] ne "new"} {
      dict set eco_resolved $reference [eco_net $reference]
    }
  }
}
proc eco_resolve {reference} {
  if {[lindex $reference 0] eq "new"} {
    return [eco_net $reference]
  }
  return [dict get $::eco_resolved $reference]
}

# Note the cells that drive nothing before the change, which the sweep leaves alone
proc eco_unloaded {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}
set eco_idle_before [dict create]
foreach inst [$eco_block getInsts] {
  if {[eco_unloaded $inst]} {
    dict set eco_idle_before [$inst getName] 1
  }
}

# Note the cells and their masters before the change
set eco_masters_before [dict create]
foreach inst [$eco_block getInsts] {
  dict set eco_masters_before [$inst getName] [[$inst getMaster] getName]
}

# Note the read nets that lack one driver before the change
proc eco_undriven {} {
  set found {}
  foreach net [$::eco_block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set drivers 0
    set readers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      } elseif {[$iterm isInputSignal]} {
        incr readers
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        incr drivers
      }
    }
    if {$readers > 0 && $drivers != 1} {
      lappend found [$net getName]
    }
  }
  return $found
}
set eco_undriven_before [dict create]
foreach name [eco_undriven] {
  dict set eco_undriven_before $name 1
}

# Note the stream reader's flops, their clock leaves and scan enables
set eco_reader_flops {}
set eco_leaf_freed [dict create]
set eco_leaf_sinks [dict create]
set eco_removed [dict create]
foreach name $eco_patch_removed_registers {
  dict set eco_removed [[eco_inst $name] getName] 1
}
foreach inst [$eco_block getInsts] {
  if {![string match "$eco_prefix*" [$inst getName]] || [$inst findITerm SI] eq "NULL"} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  dict incr eco_leaf_sinks [$leaf getName]
  if {[dict exists $eco_removed [$inst getName]]} {
    dict incr eco_leaf_freed [$leaf getName]
  } else {
    lappend eco_reader_flops $inst
  }
}
puts "eco1: [llength $eco_reader_flops] stream reader flops stay, [dict size $eco_removed] go, on [dict size $eco_leaf_sinks] clock leaves"

# Read the chains of the start layout, tiles aside
set eco_chain_file $build/start_chains.txt
set eco_chains [dict create]
set stream [open $eco_chain_file]
foreach line [split [read $stream] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  lassign $fields chain part position name
  if {$part ne "tiles"} {
    dict lappend eco_chains $chain [list $part $name]
  } else {
    dict set eco_chain_tiles $chain $name
  }
}
close $stream

# Add the new cells, each on the nets of the patch
proc eco_add {name master_name connections} {
  set master [$::eco_db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco1: no cell $master_name"
  }
  set inst [odb::dbInst_create $::eco_block $master $name]
  if {$inst eq "NULL"} {
    error "eco1: could not add $name"
  }
  foreach connection $connections {
    lassign $connection pin reference
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco1: $master_name has no pin $pin"
    }
    $iterm connect [eco_resolve $reference]
  }
  return $inst
}
set eco_new_flops {}
foreach entry $eco_patch_added_registers {
  lappend eco_new_flops [eco_add {*}$entry]
}
set eco_new_gates {}
foreach entry $eco_patch_cells {
  lappend eco_new_gates [eco_add {*}$entry]
}

# Move the register inputs whose cone changed onto their new nets
foreach entry $eco_patch_rewires {
  lassign $entry name pin reference
  set iterm [[eco_inst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [eco_resolve $reference]
}

# Hand the loads of each changed output to its new driver
foreach entry $eco_patch_outputs {
  lassign $entry old_reference new_reference
  set old_net [eco_resolve $old_reference]
  set new_net [eco_resolve $new_reference]
  foreach iterm [$old_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $new_net
    }
  }
  foreach bterm [$old_net getBTerms] {
    $bterm disconnect
    $bterm connect $new_net
  }
}

# Place each new cell at the mean of the cells it shares nets with
# Nets of many pins (selects and enables) are left out of the mean, because
# they would pull every cell they reach to one point. Four rounds let the
# cells between new cells settle between their old neighbours.
set eco_new [concat $eco_new_flops $eco_new_gates]
set eco_fixed [dict create]
foreach inst [$eco_block getInsts] {
  dict set eco_fixed $inst 1
}
foreach inst $eco_new {
  dict unset eco_fixed $inst
}
set reader_box [list 1e12 1e12 -1e12 -1e12]
foreach inst $eco_reader_flops {
  lassign [eco_center $inst] x y
  set reader_box [list [expr {min([lindex $reader_box 0], $x)}] [expr {min([lindex $reader_box 1], $y)}] \
    [expr {max([lindex $reader_box 2], $x)}] [expr {max([lindex $reader_box 3], $y)}]]
}
lassign $reader_box box_x0 box_y0 box_x1 box_y1
set eco_places [dict create]
foreach inst $eco_new {
  dict set eco_places $inst [list [expr {($box_x0 + $box_x1) / 2}] [expr {($box_y0 + $box_y1) / 2}]]
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $eco_new {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 12} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [[$other_inst getMaster] isBlock]} {
          continue
        }
        if {[dict exists $eco_fixed $other_inst]} {
          lassign [eco_center $other_inst] x y
        } else {
          lassign [dict get $eco_places $other_inst] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      set x [expr {min(max($sum_x / $count, $box_x0), $box_x1)}]
      set y [expr {min(max($sum_y / $count, $box_y0), $box_y1)}]
      dict set eco_places $inst [list $x $y]
    }
  }
}
foreach inst $eco_new {
  lassign [dict get $eco_places $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Share the new flops over the stream reader's clock leaves
# Each leaf takes back the sinks it loses and at most the added load above,
# nearest leaf first, so that no leaf's slew grows past its limit.
set eco_leaves {}
dict for {leaf count} $eco_leaf_sinks {
  set net [$eco_block findNet $leaf]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set freed [expr {[dict exists $eco_leaf_freed $leaf] ? [dict get $eco_leaf_freed $leaf] : 0}]
  set room [expr {$freed + int($eco_leaf_added_load / $eco_clock_pin_load)}]
  lappend eco_leaves [list $net $driver $room]
}
set eco_leaf_room [dict create]
foreach leaf $eco_leaves {
  dict set eco_leaf_room [lindex $leaf 0] [lindex $leaf 2]
}
set eco_leaf_added [dict create]
foreach inst $eco_new_flops {
  lassign [dict get $eco_places $inst] x y
  set best ""
  set best_distance 1e18
  foreach leaf $eco_leaves {
    lassign $leaf net driver
    if {[dict get $eco_leaf_room $net] <= 0 || $driver eq ""} {
      continue
    }
    lassign [eco_center $driver] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco1: no clock leaf of the stream reader has room for [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
  dict incr eco_leaf_room $best -1
  dict incr eco_leaf_added [$best getName]
}
foreach leaf $eco_leaves {
  set net [lindex $leaf 0]
  set added [expr {[dict exists $eco_leaf_added [$net getName]] ? [dict get $eco_leaf_added [$net getName]] : 0}]
  set freed [expr {[dict exists $eco_leaf_freed [$net getName]] ? [dict get $eco_leaf_freed [$net getName]] : 0}]
  puts [format "eco1: clock leaf %s: %d sinks, %d removed, %d added, %+.1f fF of clock pins" [$net getName] \
    [dict get $eco_leaf_sinks [$net getName]] $freed $added [expr {($added - $freed) * $eco_clock_pin_load}]]
}

# Give each new flop the scan enable of the nearest stream reader flop
foreach inst $eco_new_flops {
  lassign [dict get $eco_places $inst] x y
  set best ""
  set best_distance 1e18
  foreach flop $eco_reader_flops {
    lassign [eco_center $flop] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
}

# Take the removed flops off their chains and share the new flops over the
# chains, so that every chain's east part keeps within one flop of the others
set eco_total_east 0
dict for {chain entries} $eco_chains {
  set entries_before($chain) $entries
  set kept {}
  foreach entry $entries {
    lassign $entry part name
    if {![dict exists $eco_removed $name]} {
      lappend kept $entry
      if {$part eq "east"} {
        incr eco_total_east
      }
    }
  }
  dict set eco_chains $chain $kept
}
incr eco_total_east [llength $eco_new_flops]
set chain_count [dict size $eco_chains]
set eco_chain_new [dict create]
# The new flops run leaf by leaf and along y within a leaf, so that few scan
# hops join flops of two clock leaves, whose skew eats the hold margin.
set remaining {}
foreach inst $eco_new_flops {
  lappend remaining [list $inst [[[$inst findITerm CLK] getNet] getName] [lindex [dict get $eco_places $inst] 1]]
}
set remaining [lsort -dictionary -index 1 [lsort -real -index 2 $remaining]]
dict for {chain entries} $eco_chains {
  set east [llength [lsearch -all -index 0 $entries east]]
  set share [expr {$eco_total_east / $chain_count + ($chain < $eco_total_east % $chain_count)}]
  set take [expr {$share - $east}]
  if {$take < 0} {
    error "eco1: chain $chain keeps $east east flops, over its share of $share"
  }
  dict set eco_chain_new $chain [lmap entry [lrange $remaining 0 [expr {$take - 1}]] { lindex $entry 0 }]
  set remaining [lrange $remaining $take end]
}
if {[llength $remaining] > 0} {
  error "eco1: [llength $remaining] new flops are left over after the chains took their shares"
}

# Input of a repeater on a scan path: a buffer or inverter, else nothing
proc eco_repeater_input {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential]} {
    return ""
  }
  set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $inputs] != 1} {
    return ""
  }
  return [lindex $inputs 0]
}

# Stitch each chain again where its order changed
# The new flops of a chain go in at the end of its east part, in that order.
# Where a flop's predecessor changed, the repeaters in front of its SI stay,
# and the first of them takes the new predecessor's QN, so the long hop from
# the east flops to the west ones keeps its buffers.
set eco_chain_lines {}
dict for {chain entries} $eco_chains {
  set order {}
  set inserted 0
  foreach entry $entries {
    lassign $entry part name
    if {$part eq "west" && !$inserted} {
      foreach inst [dict get $eco_chain_new $chain] {
        lappend order [list east [$inst getName]]
      }
      set inserted 1
    }
    lappend order $entry
  }
  if {!$inserted} {
    foreach inst [dict get $eco_chain_new $chain] {
      lappend order [list east [$inst getName]]
    }
  }
  set tiles [split [dict get $eco_chain_tiles $chain] ,]
  set previous [[[eco_inst [lindex $tiles end]] findITerm "$scan_out_port\[$chain\]"] getNet]
  set previous_name [lindex $tiles end]
  set restitched 0
  set position 0
  lappend eco_chain_lines "$chain tiles 0 [join $tiles ,] 0"
  foreach entry $order {
    lassign $entry part name
    set inst [eco_inst $name]
    set input [$inst findITerm SI]
    set driver ""
    while {[set net [$input getNet]] ne "NULL"} {
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$driver eq "" || $loads != 1 || [eco_repeater_input $driver] eq ""} {
        break
      }
      set input [eco_repeater_input $driver]
    }
    if {$driver eq "" || [$driver getName] ne $previous_name} {
      $input disconnect
      $input connect $previous
      incr restitched
    }
    set previous [[$inst findITerm QN] getNet]
    set previous_name $name
    lappend eco_chain_lines "$chain $part $position $name [expr {$position % 2}]"
    incr position
  }

  # Join the chain's tail to its new last flop and keep its output's polarity
  # The tail is the run of one-input cells from the old last flop to
  # scan_out. Where the flop count changes parity, a new inverter goes in at
  # the tail's head, so that no old cell changes size or place.
  set old_last [eco_inst [lindex [lindex $entries_before($chain) end] 1]]
  set tail {}
  set net [[$old_last findITerm QN] getNet]
  set inversions 0
  while 1 {
    if {[$net getBTerms] ne "" && "$scan_out_port\[$chain\]" in [lmap bterm [$net getBTerms] { $bterm getName }]} {
      break
    }
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$inst getMaster] getType] eq "CORE" && ![[$inst getMaster] isSequential]
          && [llength [lsearch -all [lmap other [$inst getITerms] { $other isInputSignal }] 1]] == 1} {
        set next $iterm
      }
    }
    if {$next eq ""} {
      error "eco1: chain $chain has no path from [$old_last getName] to $scan_out_port\[$chain\]"
    }
    lappend tail $next
    if {[string match INV* [[[$next getInst] getMaster] getName]]} {
      incr inversions
    }
    set net [[[$next getInst] getFirstOutput] getNet]
  }
  set flops_before [llength $entries_before($chain)]
  set head [lindex $tail 0]
  if {[$head getNet] ne $previous} {
    $head disconnect
    $head connect $previous
    incr restitched
  }
  if {($flops_before + $inversions) % 2 != ($position + $inversions) % 2} {
    set end [odb::dbInst_create $eco_block [$eco_db findMaster $scan_end_inverter] "scan_end_inverter_$chain"]
    set box [$old_last getBBox]
    $end setLocation [$box xMin] [$box yMin]
    $end setPlacementStatus PLACED
    set out_net [odb::dbNet_create $eco_block "scan_end_inverter_${chain}_out"]
    [$end findITerm A] connect $previous
    [$end findITerm Y] connect $out_net
    $head disconnect
    $head connect $out_net
    puts "eco1: chain $chain takes an inverter at its end"
  }
  puts "eco1: chain $chain: $position flops, [llength [dict get $eco_chain_new $chain]] new, $restitched scan inputs joined again"
}

# Remove the old flops, then sweep the gates that drive nothing
foreach name $eco_patch_removed_registers {
  set inst [eco_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
}
set swept 0
set eco_swept_outside {}
while 1 {
  set dead {}
  foreach inst [$eco_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [dict exists $eco_idle_before [$inst getName]]} {
      continue
    }
    if {[eco_unloaded $inst]} {
      lappend dead $inst
    }
  }
  if {[llength $dead] == 0} {
    break
  }
  foreach inst $dead {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        $iterm disconnect
      }
    }
    if {![string match "$eco_prefix*" [$inst getName]]} {
      lappend eco_swept_outside [$inst getName]
    }
    odb::dbInst_destroy $inst
    incr swept
  }
}
puts "eco1: swept outside the stream reader: [lsort $eco_swept_outside]"
set empty 0
foreach net [$eco_block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr empty
  }
}
puts "eco1: [llength $eco_new_flops] flops and [llength $eco_new_gates] gates added,\
  [llength $eco_patch_removed_registers] flops removed, $swept dead cells swept, $empty empty nets dropped"

# Check that every read net still has one driver
set undriven {}
foreach name [eco_undriven] {
  if {![dict exists $eco_undriven_before $name]} {
    lappend undriven $name
  }
}
if {[llength $undriven] > 0} {
  error "eco1: [llength $undriven] read nets without one driver, first: [lrange $undriven 0 4]"
}

# Write the chains of the patched level for the scan shift and the hand-off
set stream [open $build/scan_chains.txt w]
puts $stream "# chain part position instance stored_inverted"
puts $stream "# part tiles is the tiles' own chains, west to east, which pass their input on uninverted"
puts $stream "# written by the eco stage of the output drain patch"
puts $stream [join $eco_chain_lines "\n"]
close $stream
puts "eco1: wrote $build/scan_chains.txt"

# Place the new cells among the old ones, which stay where they are
# The old cells are locked, so the placer spreads the new ones into the free
# room beside the stream reader and the legalizer puts them on sites.
proc eco_lock_old {} {
  set locked {}
  foreach inst [$::eco_block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::eco_masters_before $name]
        && [dict get $::eco_masters_before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
set locked [eco_lock_old]
global_placement -incremental -density $eco_placement_density
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Repair the new logic on estimated wires, leaving the rest of the level alone
# Every old cell outside the stream reader is held, so the repairs neither
# size nor swap it. The repairs shift neighbours to make room for their
# buffers, so each round puts every old cell back where it stood, locks it
# and legalizes the new and resized cells around it. Hold is repaired here
# too, with a margin for the routes to come, so that the eco stage's own
# repairs find nothing left to do.
set eco_places_before [dict create]
foreach inst [$eco_block getInsts] {
  if {[dict exists $eco_masters_before [$inst getName]]} {
    dict set eco_places_before [$inst getName] [$inst getLocation]
  }
}
proc eco_timing {stage} {
  estimate_parasitics -placement
  set state [list [worst_slack -max -scene func_slow] [worst_slack -min -scene func_fast] [sta::max_slew_violation_count]]
  puts [format "eco1: %s, setup wns %.1f ps, hold wns %.1f ps, %d slew violations" $stage {*}$state]
  return $state
}
eco_timing placed

# Give the margins to the registers of the changed clock leaves alone
# A repair margin would pad every end of the level that meets timing by less,
# so the margins go on as extra uncertainty at these clock pins instead.
set eco_margin_pins {}
foreach leaf $eco_leaves {
  lappend eco_margin_pins {*}[get_pins -of_objects [get_nets [[lindex $leaf 0] getName]] -filter "direction == input"]
}
puts "eco1: repair margins of $eco_setup_margin ps setup and $eco_hold_margin ps hold on [llength $eco_margin_pins] clock pins"

set delay_cells [get_lib_cells -quiet */HB*xp67_ASAP7_75t_*]
for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
  set held {}
  foreach inst [$eco_block getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_masters_before $name] && ![string match "$eco_prefix*" $name] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  repair_design {*}[tool_options repair_design]
  set_clock_uncertainty -setup [expr {$eco_clock_setup_uncertainty + $eco_setup_margin}] $eco_margin_pins
  set_clock_uncertainty -hold [expr {$eco_clock_hold_uncertainty + $eco_hold_margin}] $eco_margin_pins
  repair_timing -setup -skip_cell_moves {*}[tool_options repair_timing]
  unset_dont_use $delay_cells
  repair_timing -hold -skip_cell_moves {*}[tool_options repair_timing]
  set_dont_use $delay_cells
  unset_clock_uncertainty $eco_margin_pins
  foreach inst $held {
    $inst setDoNotTouch 0
  }

  # Put the shifted old cells back and legalize the rest around them
  set restored 0
  dict for {name place} $eco_places_before {
    set inst [$eco_block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne $place} {
      $inst setLocation {*}$place
      incr restored
    }
  }
  set locked [eco_lock_old]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  lassign [eco_timing "repair round $round, $restored old cells put back"] setup_wns hold_wns slews
  if {$setup_wns >= $eco_setup_floor && $hold_wns >= $eco_hold_floor && $slews == 0} {
    break
  }
}
