# Layout session set-up

set design $::env(TOP)
set build $::env(BUILD_DIR)

# Tool hooks: a tool's own settings, where the make include names them
proc tool_hook {point} {}
proc tool_options {command} { return {} }
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

# Read the technology, the macros and one corner
# A session reads the slow corner unless FLOW_CORNER names another, because
# a view written with several corners loaded takes the slow figures.
set corner SS
if {[info exists ::env(FLOW_CORNER)] && $::env(FLOW_CORNER) ne ""} {
  set corner $::env(FLOW_CORNER)
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS_$corner)] {
  read_liberty $lib
}

source flow/$design.tcl

# Load the previous stage, or the netlist
proc load_design {stage} {
  if {$stage eq "synth"} {
    read_verilog $::build/synth.v
    link_design $::design
  } else {
    read_db $::build/$stage.odb
  }
  read_sdc $::env(SDC_FILE)
  source $::env(SET_RC_TCL)
  set_dont_use $::env(LAYOUT_DONT_USE)
  tool_hook constraints
}

# Save a stage as database and DEF
proc save_design {stage} {
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
  puts "saved $stage"
}

# Count the cells that a stage sees, fill and taps aside
proc logic_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [$master isFiller] || [$master isEndCap]} {
      continue
    }
    lappend found $inst
  }
  return $found
}

# Report timing, area and flavours of a stage
proc report_stage {stage} {
  set out $::build/reports
  file mkdir $out
  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/$stage.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $out/$stage.hold.rpt

  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells 0
  set area 0.0
  set macros 0
  set flavours [dict create L 0 R 0 SL 0]
  set kinds [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set inst_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      incr macros
      set core_area [expr {$core_area - $inst_area}]
      continue
    }
    set area [expr {$area + $inst_area}]
    if {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
      continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
    if {[$master isSequential]} {
      dict incr kinds [regsub {x[0-9p]+.*$} [$master getName] {}]
    }
  }
  set report [open $out/$stage.summary.txt w]
  puts $report "stage $stage"
  puts $report [format "setup wns %.1f ps tns %.1f ps" [worst_slack -max] [total_negative_slack -max]]
  puts $report "cells $cells (taps and end caps aside)"
  if {$macros} {
    puts $report "macros $macros"
    puts $report [format "cell area %.1f um2, core outside macros %.1f um2, utilisation %.1f%%" $area $core_area [expr {100 * $area / $core_area}]]
  } else {
    puts $report [format "cell area %.1f um2, core %.1f um2, utilisation %.1f%%" $area $core_area [expr {100 * $area / $core_area}]]
  }
  dict for {flavour count} $flavours {
    puts $report [format "flavour %s %d cells, %.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
  }
  dict for {kind count} $kinds {
    puts $report "sequential $kind $count"
  }
  if {[info exists ::typical_macro]} {
    report_typical_macros $report $::typical_macro {*}$::typical_budget
  }
  close $report
  puts [exec cat $out/$stage.summary.txt]
}

# Track positions of a layer in microns, along its preferred direction
proc track_positions {layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [lmap position $positions { expr {$position / double($dbu)} }]
}

# Index of the track nearest a position
proc nearest_track {tracks position} {
  set best 0
  set index 0
  foreach track $tracks {
    if {abs($track - $position) < abs([lindex $tracks $best] - $position)} {
      set best $index
    }
    incr index
  }
  return $best
}

# Ports of a pattern in bit order
proc ports_in_order {pattern} {
  set names [lmap port [get_ports $pattern] { get_full_name $port }]
  if {![llength $names]} {
    error "no port matches $pattern"
  }
  return [lsort -command compare_bits $names]
}
proc compare_bits {a b} {
  regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a bit_a
  regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b bit_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
}

# Whether an x lies on or beside an M5 strap of the core grid
proc on_strap {x} {
  set core_x [expr {$x - $::core_margin_x - $::strap_offset}]
  set pair [expr {$::strap_width * 2 + $::strap_spacing}]
  set within [expr {fmod($core_x, $::strap_pitch)}]
  return [expr {$within > -0.3 && $within < $pair + 0.3 || $within > $::strap_pitch - 0.3}]
}

# Net of a port, made if the port has none
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Net of an output pin, made if the pin has none
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__$pin"]
    $iterm connect $net
  }
  return $net
}

# Remove a net and the tie or buffer that drove it, once nothing reads it
proc drop_if_unread {net} {
  if {[$net getBTermCount] > 0} {
    return
  }
  set readers 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr readers
    }
  }
  if {$readers > 0} {
    return
  }
  odb::dbNet_destroy $net
  if {$driver ne "" && ![[$driver getMaster] isBlock] && [llength [$driver getITerms]] > 0} {
    set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : "NULL"} }]
    odb::dbInst_destroy $driver
    foreach input $inputs {
      if {$input ne "NULL"} {
        drop_if_unread $input
      }
    }
  }
}

# Cut scan flops, each {inst x y}, into bands of equal count from the bottom
# up, and order each band in columns from west to east, up and down in turn
proc scan_bands {flops chains x_min width} {
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]
  set bands {}
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set count [expr {$total / $chains + ($chain < $total % $chains)}]
    if {$count == 0} {
      error "no scan flops left for chain $chain"
    }
    set band [lrange $flops $start [expr {$start + $count - 1}]]
    incr start $count
    set low [lindex $band 0 2]
    set high [lindex $band end 2]
    set spacing [expr {sqrt(double($width) * max($high - $low, 1) / $count)}]
    set column_width [expr {2 * $spacing}]
    set keyed {}
    foreach flop $band {
      lassign $flop inst x y
      set column [expr {int(($x - $x_min) / $column_width)}]
      set along [expr {$column % 2 ? -$y : $y}]
      lappend keyed [list $inst $column $along]
    }
    lappend bands [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $entry 0 }]
  }
  return $bands
}

# Join a net through scan flops, each QN to the next SI, and end in an
# inverter where the count is odd and a buffer otherwise, so the chain passes
# its input on without inversion; return the end cell's output net
proc stitch_chain {previous insts name} {
  set block [ord::get_db_block]
  foreach inst $insts {
    set si [$inst findITerm SI]
    set old [$si getNet]
    $si disconnect
    $si connect $previous
    if {$old ne "NULL" && $old ne $previous} {
      drop_if_unread $old
    }
    set previous [output_net $inst QN]
  }
  if {[llength $insts] % 2} {
    set master [[ord::get_db] findMaster $::scan_end_inverter]
  } else {
    set master [[ord::get_db] findMaster $::scan_end_buffer]
  }
  set end [odb::dbInst_create $block $master $name]
  set last [lindex $insts end]
  $end setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
  $end setPlacementStatus PLACED
  [$end findITerm A] connect $previous
  # Name the net apart from its driver, because netlist readers refuse a shared name
  set out_net [odb::dbNet_create $block ${name}_out]
  [$end findITerm Y] connect $out_net
  return $out_net
}

# Hold macros that have a typical view only to their budget
# The SDC derates them by derate; the rest of the budget, as a share of the
# macro's own read delay or setup time, must stand as slack on their paths.
proc report_typical_macros {report master budget derate} {
  set share [expr {$budget - $derate}]
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    set name [get_full_name $cell]
    set clock_pin [get_pins $name/clk]
    set read_delay 0.0
    set read_slack 1e9
    set setup 0.0
    set write_slack 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      foreach edge [get_timing_edges -from $clock_pin -to $pin] {
        set read_delay [expr {max($read_delay, [get_property $edge delay_max_rise])}]
      }
      set read_slack [expr {min($read_slack, [get_property $pin slack_max])}]
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_full_name $pin] eq "$name/clk"} {
        continue
      }
      foreach edge [get_timing_edges -from $clock_pin -to $pin] {
        set setup [expr {max($setup, [get_property $edge delay_max_rise])}]
      }
      set write_slack [expr {min($write_slack, [get_property $pin slack_max])}]
    }
    foreach {kind slack need} [list reads $read_slack [expr {$share * $read_delay}] writes $write_slack [expr {$share * $setup}]] {
      puts $report [format "%s %s: slack %.1f ps, budget needs %.1f ps, %s" $name $kind $slack $need \
        [expr {$slack >= $need ? "met" : "short"}]]
    }
  }
}
