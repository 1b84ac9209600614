# Scan stitch by location

source flow/common.tcl
load_design global_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
set die [$block getDieArea]

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set total [llength $flops]
puts "stitching $total scan flops into $scan_chains chains"

# Cut the flops into bands, one chain each, and write each chain's order
set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# chain position instance stored_inverted"
set chain 0
foreach band [scan_bands $flops $scan_chains [$die xMin] [$die dx]] {
  set position 0
  foreach inst $band {
    puts $chain_file "$chain $position [$inst getName] [expr {$position % 2}]"
    incr position
  }

  # Drive scan_out from scan_in through the band
  # The end cell also keeps the port's load off the last flop.
  set out_bterm [$block findBTerm "$scan_out_port\[$chain\]"]
  set old [$out_bterm getNet]
  if {$old ne "NULL"} {
    $out_bterm disconnect
    drop_if_unread $old
  }
  set out_net [stitch_chain [port_net "$scan_in_port\[$chain\]"] $band "scan_out_driver_$chain"]
  $out_bterm connect $out_net
  puts "chain $chain: [llength $band] flops, ends with [[[$block findInst scan_out_driver_$chain] getMaster] getName]"
  incr chain
}
close $chain_file
global_connect

save_design scan_stitch
