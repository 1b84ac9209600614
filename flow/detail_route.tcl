# Detailed routing

source flow/common.tcl
source flow/scenes.tcl
load_scenes global_route

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

# Route
file mkdir $build/reports
detailed_route -output_drc $build/reports/detail_route.router.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer {*}[tool_options detailed_route]

# Repair timing on extracted wires
tool_hook routed

# Save before extraction, which drops the router's patches
save_design detail_route

# Check the saved wiring against the rules
drt::check_drc -output_file $build/reports/detail_route.drc.rpt

# Report the extracted timing and the rule violations
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_scenes detail_route
report_markers detail_route "rule violations" $build/reports/detail_route.drc.rpt
