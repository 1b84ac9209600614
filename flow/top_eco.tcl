# Engine top engineering change order

# Run the tile's stage, then report the tile clock pins on its result
source flow/eco.tcl
source flow/top_clocks.tcl
report_tile_clocks eco
