# Scan stitch by location

source flow/common.tcl
load_design global_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
set die [$block getDieArea]

# Net of a port, made if the port has none
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Net of an output pin, made if the pin has none
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]__$pin"]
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
  if {$driver ne "" && [llength [$driver getITerms]] > 0} {
    set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : "NULL"} }]
    odb::dbInst_destroy $driver
    foreach input $inputs {
      if {$input ne "NULL"} {
        drop_if_unread $input
      }
    }
  }
}

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
puts "stitching $total scan flops into $scan_chains chains"

# Cut the flops into bands of equal count, bottom up, one chain each
set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# chain position instance stored_inverted"
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set count [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
  set band [lrange $flops $start [expr {$start + $count - 1}]]
  incr start $count

  # Order the band in columns from west to east, up and down in turn
  set low [lindex $band 0 2]
  set high [lindex $band end 2]
  set spacing [expr {sqrt(double([$die dx]) * max($high - $low, 1) / $count)}]
  set column_width [expr {2 * $spacing}]
  set keyed {}
  foreach flop $band {
    lassign $flop inst x y
    set column [expr {int(($x - [$die xMin]) / $column_width)}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $inst $column $along]
  }
  set ordered [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]

  # Connect scan_in, each QN to the next SI, and the last QN to scan_out
  set previous [port_net "$scan_in_port\[$chain\]"]
  set position 0
  foreach entry $ordered {
    set inst [lindex $entry 0]
    set si [$inst findITerm SI]
    set old [$si getNet]
    $si disconnect
    $si connect $previous
    if {$old ne "NULL" && $old ne $previous} {
      drop_if_unread $old
    }
    puts $chain_file "$chain $position [$inst getName] [expr {$position % 2}]"
    set previous [output_net $inst QN]
    incr position
  }

  # Drive scan_out through an inverter where the chain is odd, so every
  # chain passes scan_in to scan_out without inversion, and through a buffer
  # otherwise; either keeps the port's load off the flop.
  set out_bterm [$block findBTerm "$scan_out_port\[$chain\]"]
  set old [$out_bterm getNet]
  if {$old ne "NULL"} {
    $out_bterm disconnect
    drop_if_unread $old
  }
  if {$count % 2} {
    set master [$db findMaster $scan_end_inverter]
  } else {
    set master [$db findMaster $scan_end_buffer]
  }
  set end [odb::dbInst_create $block $master "scan_out_driver_$chain"]
  set last [lindex $ordered end 0]
  $end setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
  $end setPlacementStatus PLACED
  [$end findITerm A] connect $previous
  set out_net [odb::dbNet_create $block "scan_out_driver_$chain"]
  [$end findITerm Y] connect $out_net
  $out_bterm connect $out_net
  puts "chain $chain: $count flops, ends with [$master getName]"
}
close $chain_file
global_connect

save_design scan_stitch
