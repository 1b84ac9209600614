# Netlists and parasitics of the routed level for the level above

source flow/common.tcl
read_db $build/final.odb
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# Write the netlist for timing and simulation, without fill and taps
write_verilog -remove_cells [concat $fill_cells $::env(TAP_CELL)] $handoff/$design.v
puts "wrote $handoff/$design.v"

# Write the netlist for LVS, with supply pins and every cell of the layout
write_verilog -include_pwr_gnd $handoff/$design.lvs.v
puts "wrote $handoff/$design.lvs.v"

# Extract and write the parasitics
# One SPEF serves every corner. The rules file holds a single model, which
# every extraction of the flow uses, and the slow, fast and typical corners
# differ in their cell libraries alone.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $handoff/$design.spef
puts "wrote $handoff/$design.spef"
