# Engine top global routing

# Start an empty congestion report, which the router writes only where it finds congestion
file mkdir $::env(BUILD_DIR)/reports
close [open $::env(BUILD_DIR)/reports/global_route.congestion.rpt w]

# Run the tile's stage, then report the tile clock pins on its result
source flow/global_route.tcl
source flow/top_clocks.tcl
report_tile_clocks global_route
