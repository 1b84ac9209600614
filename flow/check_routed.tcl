# Routed checks of a level

source flow/common.tcl
read_db $build/final.odb

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
source flow/checks.tcl

# Hold buffers must stay under this share of the cell area, at each level
# and across the hierarchy
set hold_buffer_share_max 0.08
set block_cell_records {}
if {[info exists ::env(BLOCK_CELL_RECORDS)]} {
  set block_cell_records $::env(BLOCK_CELL_RECORDS)
}

# Sum the level's own cells, fill, taps and macros aside
set cells 0
set cell_area 0.0
set slvt 0
set hold_buffers 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Record the figures that the top adds up across the hierarchy
file mkdir $build/reports
set record [open $build/reports/routed_cells.txt w]
puts $record "cell_area $cell_area"
puts $record "hold_area $hold_area"
close $record

# Utilisation and outline of a level that sets their limits
if {[info exists core_aspect_range]} {
  set placed [expr {$cell_area / $core_area}]
  check [format "utilisation: %.1f%% of the core routed, fill aside" [expr {100 * $placed}]] \
    [expr {$placed > $placed_utilisation_max ? [list "over $placed_utilisation_max"] : {}}]
  set aspect [expr {double([$core dy]) / [$core dx]}]
  lassign $core_aspect_range low high
  check [format "outline %s x %s um, core height over width %.2f" [um [$die dx]] [um [$die dy]] $aspect] \
    [expr {$aspect < $low || $aspect > $high ? [list "aspect outside $core_aspect_range"] : {}}]
}

# Flavours
set share [expr {double($slvt) / $cells}]
check [format "SLVT share %.1f%% of %d cells" [expr {100 * $share}] $cells] \
  [expr {$share > $slvt_share_max ? [list "over $slvt_share_max"] : {}}]

# Hold buffers of the level's own cells
set share [expr {$hold_area / $cell_area}]
check [format "hold buffers: %d, %.1f um2, %.2f%% of %.1f um2 of cells" $hold_buffers $hold_area [expr {100 * $share}] $cell_area] \
  [expr {$share >= $hold_buffer_share_max ? [list "not under $hold_buffer_share_max"] : {}}]

# Hold buffers across the hierarchy, each block counted once an instance
foreach {master figures} $block_cell_records {
  set count [llength [lsearch -all -inline -exact [lmap inst [$block getInsts] { [$inst getMaster] getName }] $master]]
  if {![file exists $figures]} {
    check "hold buffers across the hierarchy" [list "no record of $master's cells in $figures"]
    break
  }
  set record [open $figures]
  array set block_figures [read $record]
  close $record
  set total_cells [expr {$cell_area + $count * $block_figures(cell_area)}]
  set total_hold [expr {$hold_area + $count * $block_figures(hold_area)}]
  set share [expr {$total_hold / $total_cells}]
  check [format "hold buffers across the hierarchy: %.1f um2, %.2f%% of %.1f um2 of cells with %d %s" \
    $total_hold [expr {100 * $share}] $total_cells $count $master] \
    [expr {$share >= $hold_buffer_share_max ? [list "not under $hold_buffer_share_max"] : {}}]
}

if {$failures} {
  error "$failures routed checks failed"
}
puts "all routed checks pass"
