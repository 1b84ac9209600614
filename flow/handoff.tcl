# Netlist and parasitics of the routed level for the level above

source flow/common.tcl
read_db $build/final.odb
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# Write the netlist without fill and taps
write_verilog -remove_cells [concat $fill_cells $::env(TAP_CELL)] $handoff/$design.v
puts "wrote $handoff/$design.v"

# Extract and write the parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $handoff/$design.spef
puts "wrote $handoff/$design.spef"
