# Engine top scan stitch by location

source flow/common.tcl
load_design global_place

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Find the tiles at the two ends of the row
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $tile_master" $tile_pattern] { get_full_name $cell }]]
set first_tile [$block findInst [lindex $tiles 0]]
set last_tile [$block findInst [lindex $tiles end]]
set row_middle [expr {([[$first_tile getBBox] xMin] + [[$last_tile getBBox] xMax]) / 2}]

# Split the top's scan flops at the middle of the row
set west {}
set east {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[lindex $flop 1] < $row_middle} {
    lappend west $flop
  } else {
    lappend east $flop
  }
}
puts "stitching [llength $west] west and [llength $east] east scan flops into $scan_chains chains"

# Extent of a group of flops in x, as {x_min width}
proc extent {flops} {
  set xs [lmap flop $flops { lindex $flop 1 }]
  set low [tcl::mathfunc::min {*}$xs]
  return [list $low [expr {[tcl::mathfunc::max {*}$xs] - $low}]]
}
set west_bands [scan_bands $west $scan_chains {*}[extent $west]]
set east_bands [scan_bands $east $scan_chains {*}[extent $east]]

# Run the west bands from the row back to the west edge, where scan_out leaves
set west_bands [lmap band $west_bands { lreverse $band }]

# Write each chain's order: the tiles' own chains, the east flops, the west flops
set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# chain part position instance stored_inverted"
puts $chain_file "# part tiles is the tiles' own chains, west to east, which pass their input on uninverted"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  puts $chain_file "$chain tiles 0 [join $tiles ,] 0"
  set position 0
  foreach part {east west} {
    foreach inst [lindex [set ${part}_bands] $chain] {
      puts $chain_file "$chain $part $position [$inst getName] [expr {$position % 2}]"
      incr position
    }
  }
}
close $chain_file

# Feed each chain from scan_in straight into the first tile, and from the
# last tile through the east and then the west flops to scan_out
# The first tile's scan inputs stay on the ports, as in the RTL, so that the
# layout and the RTL agree at the tile's pins with scan_en at 0.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set tile_in [$first_tile findITerm "$scan_in_port\[$chain\]"]
  set in_net [port_net "$scan_in_port\[$chain\]"]
  if {[$tile_in getNet] ne $in_net} {
    error "$scan_in_port\[$chain\] does not reach [$first_tile getName] directly"
  }

  set out_bterm [$block findBTerm "$scan_out_port\[$chain\]"]
  set tile_net [output_net $last_tile "$scan_out_port\[$chain\]"]
  set old [$out_bterm getNet]
  $out_bterm disconnect

  # Rename the tile's net, which kept the port's name, so that no netlist
  # writer takes it for the port and gives the port two drivers
  if {[$tile_net getName] eq "$scan_out_port\[$chain\]"} {
    $tile_net rename "[$last_tile getName]_${scan_out_port}_$chain"
  }
  set flops [concat [lindex $east_bands $chain] [lindex $west_bands $chain]]
  set chain_net [stitch_chain $tile_net $flops "scan_end_driver_$chain"]
  $out_bterm connect $chain_net
  if {$old ne "NULL" && $old ne $tile_net} {
    drop_if_unread $old
  }
  puts "chain $chain: 8 tiles, then [llength [lindex $east_bands $chain]] east and [llength [lindex $west_bands $chain]] west flops"
}
global_connect

save_design scan_stitch
