# Engine top detailed routing

# Run the tile's stage, then report the tile clock pins on its result
source flow/detail_route.tcl
source flow/top_clocks.tcl
report_tile_clocks detail_route
