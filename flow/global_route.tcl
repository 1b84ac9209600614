# Global routing

source flow/common.tcl
source flow/scenes.tcl
load_scenes cts_repair

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Route
# Start an empty congestion report, which the router writes only where it
# finds congestion; without -allow_congestion it stops on any overflow.
file mkdir $build/reports
close [open $build/reports/global_route.congestion.rpt w]
global_route -congestion_report_file $build/reports/global_route.congestion.rpt {*}[tool_options global_route]

# Repair setup and hold on the routes, then route the changed nets again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design {*}[tool_options repair_design]
repair_timing -setup -setup_margin $setup_margin {*}[tool_options repair_timing]
repair_timing -hold -hold_margin $hold_margin {*}[tool_options repair_timing]
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
report_scenes global_route
report_markers global_route "congested gcell edges" $build/reports/global_route.congestion.rpt
save_design global_route
