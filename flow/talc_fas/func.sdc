# Talc-FAS top level, functional mode (ps, fF)

# Main clock, 1.125 GHz
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register clock, 250 MHz
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Test pins held at 0 outside scan test
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports test_se]

# Board drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation. The slice models are written without derates, so their arcs take this once.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so they take 10%. Here they sit inside the slice macros, and every slice
# pin is registered inside the slice, so no memory arc reaches a slice model arc. This applies to a flat netlist only.
set memories [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x128"]
if {[llength $memories]} {
  set_timing_derate -early -cell_delay 0.90 $memories
  set_timing_derate -late -cell_delay 1.10 $memories
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# Ingress, 400 ps
set ingress_inputs [get_ports {in_valid in_data[*] in_keep[*] in_last in_flow[*]}]
set_input_delay {*}$main_clock -max 400 $ingress_inputs
set_input_delay {*}$main_clock -min 0 $ingress_inputs
set_output_delay {*}$main_clock -max 400 [get_ports in_ready]
set_output_delay {*}$main_clock -min 0 [get_ports in_ready]

# Egress, 355 ps
set_input_delay {*}$main_clock -max 355 [get_ports out_ready]
set_input_delay {*}$main_clock -min 0 [get_ports out_ready]
set egress_outputs [get_ports {out_valid out_data[*] out_keep[*] out_last out_port[*]}]
set_output_delay {*}$main_clock -max 355 $egress_outputs
set_output_delay {*}$main_clock -min 0 $egress_outputs

# Register port on reg_clk, 2.0 ns
set register_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$register_clock -max 2000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set register_outputs [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$register_clock -max 2000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# Scan pins
# Outside scan shift, test_si is ignored and test_so is undefined, but every pin still needs a bound. They get
# 40% of their clock's period outside, the share that scan shift gives them. Chain 7 is the spine chain on reg_clk.
set_input_delay {*}$main_clock -max 355 [get_ports {test_mode test_se}]
set_input_delay {*}$main_clock -min 0 [get_ports {test_mode test_se}]
for {set chain 0} {$chain < 48} {incr chain} {
  if {$chain == 7} {
    set chain_clock $register_clock
    set outside 1600
  } else {
    set chain_clock $main_clock
    set outside 355
  }
  set_input_delay {*}$chain_clock -max $outside [get_ports test_si[$chain]]
  set_input_delay {*}$chain_clock -min 0 [get_ports test_si[$chain]]
  set_output_delay {*}$chain_clock -max $outside [get_ports test_so[$chain]]
  set_output_delay {*}$chain_clock -min 0 [get_ports test_so[$chain]]
}
# test_so carries no defined value outside scan shift, so nothing outside samples it here or in the
# memory test. Its setup check is dropped in both modes and its hold check stays. Scan shift times it.
set_false_path -setup -to [get_ports test_so*]
# test_si is ignored outside scan shift: test_se is held at 0 here and in the memory test, so every scan
# flop takes its functional input and no value on test_si reaches a register. Its setup check is dropped in
# both modes and its hold check stays. Scan shift times it. The exception rests on the case analysis, so
# the timing view, which drops the case analysis to serve every mode (::timing_model), drops it too and
# keeps the setup arcs of test_si. The slices keep the check in their own modes for the same reason.
if {![info exists ::timing_model]} {
  set_false_path -setup -from [get_ports test_si*]
}

# Resets
set_input_delay {*}$main_clock 0 [get_ports rst_n]
set_input_delay {*}$register_clock 0 [get_ports reg_rst_n]
# Both resets assert asynchronously and are released through synchronisers, so they get one period as a bound
# in place of recovery and removal, and no hold check
set_max_delay 888 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Crossings between clk and reg_clk go through synchronisers or are held while a synchronised request is up, so
# they are bounded to one main period with no hold check
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 888 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
