# Encoder tile constraints

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Clock
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
set scan_enable [expr {$mode eq "shift"}]
# Hold scan_en at 0 in func and at 1 in shift: capture paths are timed at
# 1 GHz, and the chains through SI only at the 100 MHz shift clock.
set_case_analysis $scan_enable [get_ports scan_en]

# Ports as the neighbours drive and load them
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West inputs from the neighbour's bus registers
# The minimum lets the tile's own hold repair pad its input paths.
set west_inputs [get_ports {in_w_* res_w_* scan_in*}]
set_input_delay {*}$outside -max 650 $west_inputs
set_input_delay {*}$outside -min -25 $west_inputs

# East outputs to the neighbour's bus registers
set east_outputs [get_ports {in_e_* res_e_* scan_out*}]
set_output_delay {*}$outside -max 600 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# South inputs from the top's reset flop and scan-enable tree
set south_inputs [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -max 450 $south_inputs
set_input_delay {*}$outside -min -25 $south_inputs
