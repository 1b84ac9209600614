# Timing repair behind the clock tree

source flow/common.tcl
source flow/scenes.tcl
load_scenes cts

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Repair limits and setup, then hold
repair_design {*}[tool_options repair_design]
repair_timing -setup -setup_margin $setup_margin {*}[tool_options repair_timing]
# Pad hold with the kit's delay cells as well as buffers
# The platform bars every *xp* cell, the HB delay cells among them, though
# one delay cell gives the hold of a chain of small buffers in less area.
set delay_cells [get_lib_cells -quiet */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin {*}[tool_options repair_timing]
set_dont_use $delay_cells

# Legalize the new cells
detailed_placement
check_placement

report_stage cts_repair
report_scenes cts_repair
save_design cts_repair
