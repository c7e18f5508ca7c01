# Top-level ECO round on a routed database: timing and slew on extracted parasitics, and repair with an
# incremental route of the touched nets where something fails

source flow/common/session.tcl
source flow/talc_fas/corners.tcl

set input $env(BUILD_DIR)/$env(ECO_INPUT)
set output $env(BUILD_DIR)/$env(ECO_OUTPUT)
read_corner_libraries
read_db $input.odb
set ::clock_tree_built 1
read_sdc_strict flow/talc_fas/func.sdc
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Parasitics
# They are extracted in a session of their own, which leaves the router's patches in this database. One file
# serves both corners.
read_spef -corner ss $input.spef
read_spef -corner ff $input.spef
report_corners

# Scan paths are timed for hold too, as in the repair of the earlier stages
unset_case_analysis [get_ports test_se]
set failing [expr {[sta::endpoint_violation_count max] + [sta::endpoint_violation_count min]}]
set_case_analysis 0 [get_ports test_se]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "failing endpoints at SS and FF: $failing, slew and capacitance violations: $electrical"
incr failing $electrical
if {$failing == 0} {
  write_db $output.odb
  exit
}

# Cells and places before repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair
global_route -start_incremental

# Nets over the slew limit
# With extracted parasitics loaded, the resizer sizes new wires by a wire load model and left some long nets
# over the limit: the scan pins that cross from the north edge to the south slices, a slice's scan output and
# the BIST fail bits. Each net over the limit on its extracted wire gets a strong buffer beside its driver first.
set slow_nets {}
foreach net [get_nets -hierarchical *] {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $pin slew_max] > 320.0 * 0.95} {
      lappend slow_nets $net
      break
    }
  }
}
foreach net $slow_nets {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {![llength $driver]} {
    continue
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net $net -location [list [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y]] -buffer_name slew_buffer -net_name slew_buffer
  puts "slew: [get_full_name $net] buffered at its driver"
}

# Electrical and timing repair
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
unset_case_analysis [get_ports test_se]
repair_timing -hold -hold_margin 5 -verbose
set_case_analysis 0 [get_ports test_se]
detailed_placement
check_placement -verbose
global_connect

# Rip up the nets of new, moved and resized cells
# The incremental router keeps wires that still reach every pin, so a net that only changed its pin shapes would
# keep a wire to the old access point.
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
global_route -end_incremental -congestion_report_file ${output}_congestion.rpt

# Route
detailed_route -output_drc ${output}_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "router violations: $violations"
if {![design_is_routed]} {
  utl::error FLW 53 "nets left unrouted"
}

write_db $output.odb
if {$violations} {
  utl::error FLW 54 "$violations router violations, listed in ${output}_drc.rpt"
}
