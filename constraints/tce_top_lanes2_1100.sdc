# Engine top constraints of the derivative's 1.1 GHz speed grade
#
# The text is that of the top's constraints with the grade's figures in the
# budget block below. The released levels keep their own file, which the
# stage keys hash, so its text does not change.

# Budgets of the grade, in ps
# The functional period is 909 ps. The port budgets are the SoC's and keep
# their absolute values. The rst_n bound is one functional period, derived
# in the plan, section *Release 1.3: 1.1 GHz speed grade*.
set func_period 909
set rst_n_bound 909

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Clock
if {$mode eq "shift"} {
  set period 10000
} else {
  set period $func_period
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM macros
# The fakeram Liberty has a typical view only, so its arcs take a 10% derate
# in place of the 5% above. SRAM paths are budgeted at 1.4 times the typical
# figures (the SS to TT ratio of the library's flops), which is 0.3 times
# the macro's own delay beyond this derate: the placed report holds every
# path from or to a macro to that extra slack.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Scan enable
# In func scan_en stays low, because capture is timed at the functional clock through D.
# In shift it is left free, so its tree across the strip to every tile, SE
# pin and clock gate test enable is timed within one shift period.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Ports as the SoC drives and loads them
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West input stream and its ready
set west_inputs [get_ports {s_axis_tdata* s_axis_tuser s_axis_tvalid}]
set_input_delay {*}$outside -max 450 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 450 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# East output stream and its ready
set east_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser* m_axis_tvalid}]
set_output_delay {*}$outside -max 400 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs
set_input_delay {*}$outside -max 400 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# Scan chains
# scan_in and scan_en take the input stream's 450 ps, and scan_out the output stream's 400 ps.
set_input_delay {*}$outside -max 450 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_input_delay {*}$outside -max 450 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Reset request
set_input_delay {*}$outside 0 [get_ports rst_n]
# rst_n is asynchronous to clk and only feeds the first stage of the reset
# synchronizer, so it gets a bound of one functional period from the pin to
# that stage in place of a port budget, whatever the mode.
set_max_delay $rst_n_bound -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer resolves a release near the clock edge, so rst_n has no
# hold requirement.
set_false_path -hold -from [get_ports rst_n]
