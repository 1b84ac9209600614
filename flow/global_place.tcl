# Global placement

source flow/common.tcl
load_design scan_swap

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density {*}[tool_options global_placement]

report_stage global_place
save_design global_place
