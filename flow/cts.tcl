# Clock tree synthesis

source flow/common.tcl
load_design detail_place

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Build the tree
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -max_skew $clock_max_skew \
  {*}[tool_options clock_tree_synthesis]

# Read the constraints again, so the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
tool_hook constraints

# Legalize the tree's buffers
detailed_placement
check_placement

# Report the tree
estimate_parasitics -placement
file mkdir $build/reports
report_clock_latency -digits 1 > $build/reports/cts.latency.rpt
report_clock_skew -digits 1 > $build/reports/cts.skew.rpt
report_clock_skew -hold -digits 1 >> $build/reports/cts.skew.rpt
puts [exec cat $build/reports/cts.latency.rpt $build/reports/cts.skew.rpt]

report_stage cts
save_design cts
