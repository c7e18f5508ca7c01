# Slice ECO: routing of the patched database. The clock tree and the nets of the slice's port paths keep
# their wires; every other signal net is routed again, globally and then in detail.

source flow/common/session.tcl

read_db $env(BUILD_DIR)/2_patch.odb
set block [ord::get_db_block]

# kept wires
# Routing only the patch's nets between the start's wires left 4,402 gcells of overflow around the output
# controllers, and detailed routing took five minutes an iteration to fall from 35,930 to 3,199 markers in
# eight. With the other signal nets routed again too, global routing ends with 3. The clock tree and the port
# paths keep their wires, so that the slice's clock arrivals and boundary arcs stay as they were.
set keep [expr {[info exists env(ECO_ROUTE_KEEP)] ? $env(ECO_ROUTE_KEEP) : "clock ports"}]
set kept [dict create]
if {"ports" in $keep} {
  set ports [open $env(BUILD_DIR)/port_nets.txt]
  foreach name [split [string trim [read $ports]] "\n"] {
    dict set kept $name 1
  }
  close $ports
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [$net isSpecial] || [dict exists $kept [$net getName]]
      || ([$net getSigType] eq "CLOCK" && "clock" in $keep)} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "start nets routed again: $rerouted, port path nets kept: [dict size $kept]"

# global route
# The global router takes the wired nets as routed and their wires as blockages.
set top_layer [expr {[info exists env(ECO_ROUTE_TOP)] ? $env(ECO_ROUTE_TOP) : "M5"}]
set_routing_layers -signal M2-$top_layer -clock M4-M5
set adjustments [expr {[info exists env(ECO_ROUTE_ADJUST)] ? $env(ECO_ROUTE_ADJUST) : {0.25 0.25 0.10 0.10}}]
foreach layer {M2 M3 M4 M5} adjustment $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[info exists env(ECO_ROUTE_REGION)]} {
  lassign $env(ECO_ROUTE_REGION) x1 y1 x2 y2 adjustment
  foreach layer {M2 M3 M4} {
    set_global_routing_region_adjustment [list $x1 $y1 $x2 $y2] -layer $layer -adjustment $adjustment
  }
}
pin_access
global_route -congestion_report_file $env(BUILD_DIR)/3_route_congestion.rpt -congestion_iterations 50 -verbose \
  -allow_congestion
set unguided 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] >= 2
      && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided} {
  utl::error FLW 80 "$unguided nets have neither wires nor guides"
}

# detailed route
detailed_route -output_drc $env(BUILD_DIR)/3_route_drc.rpt -drc_report_iter_step 1 -verbose 1
set violations [detailed_route_num_drvs]
puts "router violations: $violations"

check_antennas
write_db $env(BUILD_DIR)/3_route.odb
if {![design_is_routed -verbose]} {
  utl::error FLW 81 "nets left unrouted"
}
if {$violations} {
  utl::warn FLW 82 "$violations router violations, listed in 3_route_drc.rpt"
}
