# Slice functional constraints with clk at 750 ps, for the memory slack check's failing case
source flow/talc_slice/func.sdc
create_clock -name clk -period 750 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
