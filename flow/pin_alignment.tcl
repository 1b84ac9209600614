# Tile-to-tile pin alignment

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(ALIGN_DEF)

set block [ord::get_db_block]
set tile_master tce_tile
set failures 0
set checked 0

# Find each pin's shape on the die, layer and centre
# Tiles are placed R0, so a pin's shape is its master shape moved by the origin.
proc pin_shape {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getOrigin] x y
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set centre [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
      return [list $layer $centre [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
    }
  }
  return {}
}

# Order the tiles from west to east
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    if {[$inst getOrient] ne "R0"} {
      puts "FAIL [$inst getName] is placed [$inst getOrient], not R0"
      exit 1
    }
    lappend tiles [list [lindex [$inst getLocation] 0] $inst]
  }
}
set tiles [lsort -integer -index 0 $tiles]
puts "found [llength $tiles] tiles"
if {[llength $tiles] != 8} {
  puts "FAIL expected 8 tiles"
  exit 1
}

# Check every net from an east pin to the next tile's west pin
set units [$block getDefUnits]
for {set k 0} {$k < [llength $tiles] - 1} {incr k} {
  set west_tile [lindex $tiles $k 1]
  set east_tile [lindex $tiles [expr {$k + 1}] 1]
  set pairs 0
  foreach iterm [$west_tile getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set partner {}
    foreach other [$net getITerms] {
      if {[$other getInst] eq $east_tile} {
        set partner $other
      }
    }
    if {$partner eq ""} {
      continue
    }
    incr pairs
    incr checked
    set from [pin_shape $iterm]
    set to [pin_shape $partner]
    set name "[$west_tile getName]/[[$iterm getMTerm] getName] -> [$east_tile getName]/[[$partner getMTerm] getName]"
    if {[lindex $from 0] ne [lindex $to 0] || [lindex $from 1] != [lindex $to 1]} {
      incr failures
      puts "FAIL $name: [lindex $from 0] y [expr {[lindex $from 1] / double($units)}] against [lindex $to 0] y [expr {[lindex $to 1] / double($units)}]"
    }
    set channel [expr {([lindex $to 2] - [lindex $from 3]) / double($units)}]
    if {$channel > 10.0} {
      incr failures
      puts "FAIL $name: channel of $channel um"
    }
  }
  puts "[$west_tile getName] to [$east_tile getName]: $pairs nets"
  if {$pairs != 266} {
    incr failures
    puts "FAIL [$west_tile getName] to [$east_tile getName]: $pairs nets, 266 expected"
  }
}

puts "$checked nets checked, $failures failures"
if {$failures} {
  puts "pin alignment FAIL"
  exit 1
}
puts "pin alignment pass"
