# Top-level global route, with repair on its parasitics

source flow/common/session.tcl
source flow/talc_fas/corners.tcl

read_corner_libraries
read_db $env(BUILD_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc_strict flow/talc_fas/func.sdc
set_propagated_clock [all_clocks]
slice_capture_allowance
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
source $platform_dir/setRC.tcl

# Routing layers
# Signals run on M2 to M7 and the clock on M4 to M7. M8 and M9 carry only the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Route
pin_access
global_route -congestion_report_file $env(BUILD_DIR)/5_1_congestion.rpt -congestion_iterations 50 -verbose

# Repair on routed estimates
estimate_parasitics -global_routing
report_corners
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
unset_case_analysis [get_ports test_se]
repair_timing -hold -hold_margin 10 -verbose
set_case_analysis 0 [get_ports test_se]

# Reroute what repair moved
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $env(BUILD_DIR)/5_1_congestion_repair.rpt
check_placement -verbose
global_connect

# Results
estimate_parasitics -global_routing
report_corners
report_checks -path_delay max -scenes ss -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes ff -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $env(BUILD_DIR)/5_1_global_route.odb
