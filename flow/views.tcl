# Abstract and timing views of a level

source flow/common.tcl

set views $::env(VIEWS_DIR)
set source_stage $::env(VIEW_SOURCE)
file mkdir $views

# Load the level with the view constraints
# SDC_FILE names a copy without set_driving_cell, because the model would
# otherwise count the slow library's port driver into every arc.
load_design $source_stage
puts "timing $design at $corner from $source_stage.odb"

# Price the wires, extracted once the level is routed
if {[string match *route* $source_stage] || $source_stage eq "final"} {
  extract_parasitics -for_timing
} else {
  estimate_parasitics -placement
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
