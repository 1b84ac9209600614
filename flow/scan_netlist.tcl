# Netlist of the placed level for the scan shift simulation

source flow/common.tcl
load_design $::env(SCAN_STAGE)
file mkdir $build/scan
write_verilog $build/scan/netlist.v
