# Final layout

source flow/common.tcl
source flow/scenes.tcl
load_scenes eco

# Fill the rows
# Fill cells only, no decaps, whose M1 can break spacing to routed wires.
filler_placement $fill_cells
global_connect
check_placement

# Write the netlist without fill and taps, then the layout and its GDS
write_verilog -remove_cells [concat $fill_cells $::env(TAP_CELL)] $build/final.v
save_design final
tool_hook gds

# Check the saved wiring against the rules
drt::check_drc -output_file $build/reports/final.drc.rpt

# Report the extracted timing
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_scenes final
report_markers final "rule violations" $build/reports/final.drc.rpt
