# Flat timing of the top with every tile's netlist and parasitics

set corner $::env(FLAT_CORNER)
set tile_out $::env(FLAT_TILE_SIGNOFF)
set top_out $::env(FLAT_TOP_SIGNOFF)

# Read one corner of the libraries, the SRAM's typical view included
foreach lib [concat $::env(LIBS_$corner) $::env(SRAM_LIB)] {
  read_liberty $lib
}

# Link the top with the tile's own netlist in place of its model
read_verilog $tile_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design tce_top

# Read the top's constraints as after the clock tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Annotate the top and each tile instance
read_spef $top_out/parasitics/$corner.spef
foreach inst [get_cells u_tile*] {
  read_spef -path [get_full_name $inst] $tile_out/parasitics/$corner.spef
}

# Report the worst paths across the whole hierarchy
set mode $::env(SIGNOFF_MODE)
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded
puts "flat $mode $corner setup wns [format %.1f $setup] ps, hold wns [format %.1f $hold] ps"

# Fail on negative slack of either kind
if {$setup < 0 || $hold < 0} {
  puts "flat $mode $corner FAIL"
  exit 1
}
