# Slice global route, with repair on its parasitics

source flow/common/session.tcl
source flow/common/checks.tcl
source flow/talc_slice/corners.tcl

read_corner_libraries
read_db $env(BUILD_DIR)/6_cts.odb
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc_strict flow/talc_slice/func.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# routing layers
# Signals stay on M2 to M5 and the clock on M4 and M5. M6 carries only the supply pins.
set_routing_layers -signal M2-M5 -clock M4-M5
# M2 and M3 keep the platform's 0.25, which leaves room to reach the cells' M1 pins. M4 and
# M5 carry no cell pins, and the router already sees the M5 straps, so they keep 0.10. With
# 0.25 on all four, 50 iterations still left 11 cells over capacity, 8 of them on M4.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.10

# electrical repair on placement parasitics
# Electrical repair on routed estimates adds long-wire buffers whose nets the installed OpenROAD can't
# reroute incrementally in this slice: it aborts with GRT-0183, a heap underflow in its 3D maze route, on a
# buffer west of u_memory0 that drives its wd_in[116]. So that repair runs before the route, and its
# buffers are routed with everything else. Timing repair and the slew pass below work on routed estimates.
estimate_parasitics -placement
repair_design
detailed_placement

# route
# The resistance-aware mode gives the nets of the worst paths first claim on the channels between the
# memories. Without it, the overflow passes took 27 of memory 2's read data nets round the macro row,
# 300 to 690 um for pins 40 to 57 um apart.
pin_access
global_route -congestion_report_file $env(BUILD_DIR)/7_1_congestion.rpt -congestion_iterations 50 \
  -resistance_aware -verbose
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# repair on routed estimates
estimate_parasitics -global_routing
source flow/talc_slice/margins.tcl
report_corners
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
unset_case_analysis [get_ports test_se]
repair_timing -hold -hold_margin 15 -verbose
set_case_analysis 0 [get_ports test_se]

# slew after timing repair
# The resizer skips nets that case analysis holds constant, but sign-off judges their slew in every
# mode. The memory enable, an INVx1 driving eight memories across 167 um under test_mode, kept 632 ps
# at this stage and 526 ps once routed. So this pass runs with the test pins released. Extracted slews
# also came out up to 30% over this stage's on long nets, so it works to a 20% margin.
unset_case_analysis [get_ports {test_mode test_se}]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports {test_mode test_se}]

# reroute what repair moved
# Cells that repair left in place are locked while its new cells are legalized, so that only nets of new
# and resized cells are routed again.
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -congestion_report_file $env(BUILD_DIR)/7_1_congestion_repair.rpt
check_placement -verbose
global_connect

# results
estimate_parasitics -global_routing
report_corners
report_checks -path_delay max -scenes ss -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes ff -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $env(BUILD_DIR)/7_1_global_route.odb
