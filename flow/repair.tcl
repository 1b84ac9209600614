# Timing repair on the placement

source flow/common.tcl
load_design scan_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Buffer every switching port, so the outside sees one cell at each pin
buffer_ports

# Repair slew, capacitance and fan-out, then setup
repair_design {*}[tool_options repair_design]
repair_timing -setup {*}[tool_options repair_timing]

report_stage repair
save_design repair
