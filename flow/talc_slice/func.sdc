# Slice, functional mode (ps, fF)

# clk
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memory has only a typical view, so its arcs get twice the common derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# test controls
# Scan is off outside the test modes, so mode and shift enable are tied low here
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports test_se]

# boundary electricals
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets
# Every slice pin is registered inside, and each side of the boundary gets 355 ps of the
# period. The rest stands outside, counted from the mean clock arrival at our registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {888 - 355}]

# reset
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# source broadcast
set_input_delay {*}$outside -max $budget [get_ports source_*]
set_input_delay {*}$outside -min 0 [get_ports source_*]

# egress
set_input_delay {*}$outside -max $budget [get_ports {egress_grant egress_hold}]
set_input_delay {*}$outside -min 0 [get_ports {egress_grant egress_hold}]
set_output_delay {*}$outside -max $budget [get_ports egress_* -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports egress_* -filter "direction == output"]

# register bus
set_input_delay {*}$outside -max $budget [get_ports regbus_* -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports regbus_* -filter "direction == input"]
set_output_delay {*}$outside -max $budget [get_ports regbus_* -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports regbus_* -filter "direction == output"]

# BIST bus
set_input_delay {*}$outside -max $budget [get_ports bist_* -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports bist_* -filter "direction == input"]
set_output_delay {*}$outside -max $budget [get_ports bist_fail*]
set_output_delay {*}$outside -min 0 [get_ports bist_fail*]

# scan data, idle in this mode but budgeted like any other pin
set_input_delay {*}$outside -max $budget [get_ports test_si*]
set_input_delay {*}$outside -min 0 [get_ports test_si*]
set_output_delay {*}$outside -max $budget [get_ports test_so*]
set_output_delay {*}$outside -min 0 [get_ports test_so*]
# test_so carries no defined value outside scan shift, so nothing outside samples it here or in the
# memory test. Its setup check is dropped in both modes and its hold check stays. Scan shift times it.
set_false_path -setup -to [get_ports test_so*]
