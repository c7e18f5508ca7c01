# Slice ECO on the routed database: timing repair on extracted parasitics, then an
# incremental route of the touched nets

source flow/common/session.tcl
source flow/talc_slice/corners.tcl

read_corner_libraries
read_db $env(BUILD_DIR)/7_2_route.odb
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc_strict flow/talc_slice/func.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M5 -clock M4-M5
set block [ord::get_db_block]

# extraction
# One rule set serves both corners. It is written out and read back per corner, since
# the annotation from the extractor alone reaches only the first corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $env(BUILD_DIR)/7_2_route.spef
read_spef -corner ss $env(BUILD_DIR)/7_2_route.spef
read_spef -corner ff $env(BUILD_DIR)/7_2_route.spef
report_corners

# pins and places before repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# repair
global_route -start_incremental
# Buffer removal is skipped. On the routed slice its slew estimate crashed the resizer
# (signal 11 in Resizer::stitchTrees).
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal -verbose
unset_case_analysis [get_ports test_se]
repair_timing -hold -hold_margin 10 -verbose
set_case_analysis 0 [get_ports test_se]
detailed_placement
check_placement -verbose
global_connect

# rip up the nets of new, moved and resized cells
# The incremental router keeps wires that still reach every pin, so a net that only changed
# its pin shapes would keep a wire to the old access point.
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "nets ripped up: $touched"
global_route -end_incremental -congestion_report_file $env(BUILD_DIR)/8_1_congestion.rpt

# route
# A detailed route takes about half an hour here, so it runs only when repair changed
# something. Otherwise the route stage's violations stand.
if {$touched} {
  detailed_route -output_drc $env(BUILD_DIR)/8_1_eco_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
} else {
  file copy -force $env(BUILD_DIR)/7_2_route_drc.rpt $env(BUILD_DIR)/8_1_eco_drc.rpt
  set report [open $env(BUILD_DIR)/8_1_eco_drc.rpt]
  set violations [regexp -all {violation type} [read $report]]
  close $report
}
puts "router violations: $violations"
if {![design_is_routed]} {
  utl::error FLW 43 "nets left unrouted"
}

write_db $env(BUILD_DIR)/8_1_eco.odb
if {$violations} {
  utl::error FLW 44 "$violations router violations, listed in 8_1_eco_drc.rpt"
}
