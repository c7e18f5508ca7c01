# Slice placement: repair, legalization and a first timing figure

source flow/common/session.tcl
source flow/common/checks.tcl

read_libraries SS {LVT RVT SLVT} fakeram_256x128
read_db $env(BUILD_DIR)/4_global_place.odb
read_sdc_strict flow/talc_slice/func.sdc

set_placement_rc
set_routing_layers -signal M2-M5 -clock M4-M5
estimate_parasitics -placement

# Input buffers at the pins
# An input whose first cell stands far inside leaves a long wire behind its pin. The timing view then
# shows that wire twice: as a lumped pin load on the top's driver and as delay inside the slice from an
# ideal source. In make signoff 3 the 2.1 kOhm wire behind bist_addr[5] put the top's hold figure 41 ps
# above flat timing. A buffer at each pin keeps that wire inside the view's arcs. The clock and the two
# test pins held by case analysis are left out by the command.
buffer_ports -inputs -buffer_cell BUFx4f_ASAP7_75t_R

# repair
# The shift enable is a constant in the functional SDC, so repair would leave its net of
# 5,800 scan flops unbuffered. It is released for the electrical repair only.
# Wires are capped at 100 um. With every cell in the logic strip, a net to a north pin
# (test_so[9] among them) can run 200 um or more and reach the pin with over 600 ps of
# slew, where no limit applies.
unset_case_analysis [get_ports test_se]
repair_design -max_wire_length 100
set_case_analysis 0 [get_ports test_se]
global_connect

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies

# timing at SS with estimated wires
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay max -group_path_count 20 -format end
puts "violating endpoints: [sta::endpoint_violation_count max]"

# memory paths
set memories [get_cells -filter "ref_name == fakeram_256x128"]
report_checks -path_delay max -to [get_pins -of_objects $memories -filter "direction == input"] -group_path_count 3 -format end
report_checks -path_delay max -from $memories -group_path_count 3 -format end
report_design_area

write_db $env(BUILD_DIR)/5_place.odb
write_def $env(BUILD_DIR)/5_place.def
