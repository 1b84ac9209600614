# Synthesis for gatesyn

set top $::env(TOP)
set out $::env(BUILD_DIR)

set_thread_count $::env(NUM_THREADS)

# Read the slow corner, all flavours, then the macros
# The first library sets the time unit, so the SRAM's (in ns) comes last.
read_liberty $::env(LIBS_SS)
if {$::env(SYNTH_MACRO_LIBS) ne ""} {
  read_liberty $::env(SYNTH_MACRO_LIBS)
}
set_dont_use $::env(SYNTH_DONT_USE)

# Read the layers, for wire estimates
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEFS)
flow_source $::env(SET_RC_TCL)

# Keep every register of the RTL, with its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the level's units apart where the make include names them, so that
# no shared gate has loads at both ends of a large level
if {$::env(SYNTH_KEEP_MODULES) ne ""} {
  set_keep_hierarchy $::env(SYNTH_KEEP_MODULES)
}

# Read the RTL
# Submodules are found by file name in the RTL folder, one module a file.
# Hardened levels below stay instances, and their RTL is not built here.
set boxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $module
}
# A derivative's defines, such as its lane count, come from the make include.
set defines {}
if {[info exists ::env(RTL_DEFINES)]} {
  foreach define $::env(RTL_DEFINES) {
    lappend defines -define $define
  }
}
read_rtl -top $top {*}$boxes {*}$defines -include $::env(RTL_DIR) -library_dir $::env(RTL_DIR) $::env(RTL_DIR)/$top.v

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Keep the clock gates that the RTL places, open or not
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -effort high -stages $out/synth_stages

report_results > $out/synth_results.txt
report_estimate > $out/synth_estimate.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
