# Engine top timing repair behind the clock tree

# Run the tile's stage, then report the tile clock pins on its result
source flow/cts_repair.tcl
source flow/top_clocks.tcl
report_tile_clocks cts_repair
