# Top-level detailed route

source flow/common/session.tcl

read_db $env(BUILD_DIR)/5_1_global_route.odb
if {![grt::have_routes]} {
  utl::error FLW 50 "5_1_global_route.odb holds no global route"
}

# Route
# The same layers as the guides, so that no patch or access via reaches M8, where the supply mesh runs
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $env(BUILD_DIR)/5_2_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "router violations: $violations"

# Checks
check_antennas
if {![design_is_routed]} {
  utl::error FLW 51 "nets left unrouted"
}
report_design_area

write_db $env(BUILD_DIR)/5_2_route.odb
if {$violations} {
  utl::error FLW 52 "$violations router violations, listed in 5_2_route_drc.rpt"
}
