# Timing repair behind the clock tree

source flow/common.tcl
source flow/scenes.tcl
load_scenes cts

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Repair limits and setup, then hold
repair_design {*}[tool_options repair_design]
repair_timing -setup -setup_margin $setup_margin {*}[tool_options repair_timing]
repair_timing -hold -hold_margin $hold_margin {*}[tool_options repair_timing]

# Legalize the new cells
detailed_placement
check_placement

report_stage cts_repair
report_scenes cts_repair
save_design cts_repair
