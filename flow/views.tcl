# Abstract and timing views of a level

source flow/common.tcl

set views $::env(VIEWS_DIR)
set source_stage $::env(VIEW_SOURCE)
file mkdir $views

# Load the level with the view constraints
# SDC_FILE names a copy without set_driving_cell, because the model would
# otherwise count the slow library's port driver into every arc. Behind the
# tree the constraints are read with the clock propagated, so the model
# carries the level's own clock latency and its port budgets count from
# the registers' mean arrival.
set routed [expr {[string match *route* $source_stage] || $source_stage eq "final"}]
set built [expr {$routed || $source_stage in {cts cts_repair}}]
if {$built} {
  set ::clock_tree_built 1
}
load_design $source_stage
puts "timing $design at $corner from $source_stage.odb, clock tree [expr {$built ? "propagated" : "ideal"}]"

# Price the wires, extracted once the level is routed
proc price_wires {} {
  if {$::routed} {
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  } else {
    estimate_parasitics -placement
  }
}
price_wires

# Read the constraints again on the priced wires
# The reference register of the port budgets is picked by its latency, which
# the first reading took from unpriced wires.
if {$built} {
  read_sdc $::env(SDC_FILE)
  tool_hook constraints
  price_wires
  report_clock_latency -digits 1
}

# Write the abstract once, in the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "wrote $views/$design.lef"
}

# Write the timing model of this corner
set corner_name [string tolower $corner]
write_timing_model -library_name ${design}_$corner_name -cell_name $design $views/${design}_$corner_name.lib
puts "wrote $views/${design}_$corner_name.lib"
