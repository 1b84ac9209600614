# Engine top global routing

# Run the tile's stage, then report the tile clock pins on its result
source flow/global_route.tcl
source flow/top_clocks.tcl
report_tile_clocks global_route
