# Slice, scan shift mode (ps, fF)

# clk
create_clock -name clk -period 10000 [get_ports clk]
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
# Shift holds test mode and the shift enable high for the whole load and unload
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports test_se]

# boundary electricals
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# scan data
# The tester pins get 4 ns of the 10 ns shift period outside the slice.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 [get_ports test_si*]
set_input_delay {*}$outside -min 0 [get_ports test_si*]
set_output_delay {*}$outside -max 4000 [get_ports test_so*]
set_output_delay {*}$outside -min 0 [get_ports test_so*]

# functional pins
# They keep the functional budget, so the top's paths to them need no second set.
set budget [expr {888 - 355}]
set functional_inputs [get_ports {rst_n source_* egress_grant egress_hold regbus_* bist_*} -filter "direction == input"]
set functional_outputs [get_ports {egress_* regbus_* bist_*} -filter "direction == output"]
set_input_delay {*}$outside -max $budget $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max $budget $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
