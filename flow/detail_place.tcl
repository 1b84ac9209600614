# Detailed placement

source flow/common.tcl
load_design repair

detailed_placement

# Repair once more on the legal placement where the level asks for it
# Legalizing moves the buffers that repair put over macros by up to half a
# macro's height, which breaks the buffering of nets that cross the macros.
if {[info exists placed_repair] && $placed_repair} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement
  repair_design {*}[tool_options repair_design]
  repair_timing -setup {*}[tool_options repair_timing]
  detailed_placement
}

optimize_mirroring
check_placement

report_stage detail_place
save_design detail_place
