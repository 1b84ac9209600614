# Engine top final layout

# Run the tile's stage, then report the tile clock pins on its result
# The GDS takes in the tile's own layout through the level's MACRO_GDS.
source flow/final.tcl
source flow/top_clocks.tcl
report_tile_clocks final
