# Shift-mode timing model of a routed level

source flow/common.tcl

# Load the routed level in shift
# SDC_FILE names the views' copy without set_driving_cell. Shift leaves
# scan_en free, so its checks and those of scan_in and scan_out reach the
# model. The constraints are read behind the built tree, so the clock is
# propagated and the model carries the level's own clock latency.
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
load_design final
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# Read the constraints again on the extracted wires
# The port budgets' reference register is picked by its latency, which the
# first reading took from wires that were not yet extracted.
read_sdc $::env(SDC_FILE)
tool_hook constraints
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts "timing $design in shift at $corner from final.odb, clock propagated"

# Write the model of this corner under the netlist's own name
set cell [[ord::get_db_block] getName]
set file $::env(SHIFT_LIB)
file mkdir [file dirname $file]
write_timing_model -library_name ${cell}_shift_[string tolower $corner] -cell_name $cell $file
puts "wrote $file"
