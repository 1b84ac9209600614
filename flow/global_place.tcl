# Global placement

source flow/common.tcl
load_design scan_swap

set_routing_layers -signal $signal_layers -clock $clock_layers
# A level with large macros sets a lower overflow, so that few cells are
# still left over the macros and blockages when the placer stops.
set place_options {}
if {[info exists place_overflow]} {
  lappend place_options -overflow $place_overflow
}
global_placement -timing_driven -density $place_density {*}$place_options {*}[tool_options global_placement]

report_stage global_place
save_design global_place
