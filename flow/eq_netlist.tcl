# Netlist of the stitched layout for the equivalence check

source flow/common.tcl
load_design scan_stitch

# Take the scan outputs off, which the RTL ties low
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "$scan_out_port\\\[*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
file mkdir $build/eq/in
write_verilog $build/eq/in/layout.v
