# Power recovery settings

# Outline of the derivative's tile
# The recovered tile keeps it, with every pin in place, so the floorplan is
# sized to it from the synthesized cell area instead of from the 58% rule.
set tile_outline {57.456 170.640}

# Clock tree
# Leaf clusters are filled up to the slew at the registers that the bar of
# 60 ps at TT allows, 70 ps at SS, where the tree is built, and the tree
# picks each buffer's size from its load instead of using the widest
# buffer throughout.
set power_tree_options {-sink_clustering_size 64 -sink_clustering_max_diameter 100 -max_sink_slew 70
  -buf_list {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}}

# Power recovery behind routing
# Logic cells with twice the floor of setup slack at their output are made
# one size smaller where the slack through them stays over the floor. The
# floor leaves room for the slew that the smaller cells pass on.
set downsize_floor 60

# Size the floorplan of the tile to the kept outline
proc hold_outline {} {
  set block [ord::get_db_block]
  if {$::design ne "tce_tile" || [llength [$block getRows]] > 0} {
    return
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  lassign $::tile_outline width height
  set core_width [expr {$width - 2 * $::core_margin_x}]
  set core_height [expr {$height - 2 * $::core_margin_y}]
  set ::core_aspect [expr {$core_height / $core_width}]
  set ::core_utilisation [expr {$cell_area / ($core_width * $core_height)}]
  puts [format "outline held at %.3f x %.3f um, starting utilization %.1f%%" $width $height \
    [expr {100 * $::core_utilisation}]]
}
