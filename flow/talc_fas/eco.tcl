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
slice_capture_allowance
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

# Output ports driven straight from logic
# Placement stitches the scan chains after the ports are buffered, so a chain that ends on a spine flop
# drives its test_so pin from that flop's QN.
set unbuffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend unbuffered [list $bterm "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
puts "output ports without a buffer: [llength $unbuffered]"
incr failing [llength $unbuffered]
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

# Port buffers
foreach entry $unbuffered {
  lassign $entry bterm driver
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects [get_pins $driver]] \
    -load_pins [get_ports [$bterm getName]] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name port_buffer -net_name port_net
  puts "port: [$bterm getName] buffered"
}

# Nets over the slew limit
# With extracted parasitics loaded, the resizer sizes new wires by a wire load model and left some long nets
# over the limit: the scan pins that cross from the north edge to the south slices, the slices' scan outputs and
# the BIST fail bits. So each net over the limit on its extracted wire is mended here. On these wires the slew
# comes from the wire's own resistance, and a strong buffer at the driver left a slice scan output at 420 ps, so a
# net with few loads gets its buffer halfway along, or at the driver if its loads are close. A wide local net (an
# ingress select with 93 loads stayed at 388 ps) is split into groups of nearby loads with a buffer at each centre.
# The new nets are named apart from the buffers, because the SPEF reader takes the internal nodes of a net that
# shares an instance's name for pins of that instance and drops them (STA-1652).
proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc load_groups {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set points {}
  foreach load $loads {
    lappend points [list $load {*}[pin_location $load]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [load_groups [lrange $sorted $half end] $size]]
}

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
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] <= 8} {
    lassign [pin_location $driver] driver_x driver_y
    set xs [lmap load $loads {lindex [pin_location $load] 0}]
    set ys [lmap load $loads {lindex [pin_location $load] 1}]
    set load_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set load_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    set distance [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
    if {$distance > 40.0} {
      set location [list [expr {($driver_x + $load_x) / 2.0}] [expr {($driver_y + $load_y) / 2.0}]]
    } else {
      set location [list $driver_x $driver_y]
    }
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net $net -location $location \
      -buffer_name slew_buffer -net_name slew_net
    puts [format "slew: %s buffered %.0f um from its driver, over %.0f um" [get_full_name $net] \
      [expr {abs([lindex $location 0] - $driver_x) + abs([lindex $location 1] - $driver_y)}] $distance]
    continue
  }
  set groups [load_groups $loads 12]
  foreach group $groups {
    set xs [lmap load $group {lindex [pin_location $load] 0}]
    set ys [lmap load $group {lindex [pin_location $load] 1}]
    set centre [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net $net -load_pins $group -location $centre \
      -buffer_name fanout_buffer -net_name fanout_net
  }
  puts "slew: [get_full_name $net] split over [llength $groups] buffers for its [llength $loads] loads"
}

# Electrical and timing repair
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
# Sign-off read hold 6.3 ps worse than this stage's own extraction on a scan input into a slice (talc_fas
# signoff 2), so hold is repaired to 12 ps.
unset_case_analysis [get_ports test_se]
repair_timing -hold -hold_margin 12 -verbose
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

# Cells whose pins lost their access point in a first attempt of this stage, and their neighbours
if {[file exists ${output}_no_access.txt]} {
  set file [open ${output}_no_access.txt]
  set stuck [split [string trim [read $file]] "\n"]
  close $file
  set again 0
  foreach name $stuck {
    set cell [$block findInst $name]
    if {$cell eq "NULL"} {
      utl::error FLW 59 "$name from ${output}_no_access.txt is not in the database"
    }
    set box [$cell getBBox]
    set margin [ord::microns_to_dbu 1.0]
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {[$other xMax] < [$box xMin] - $margin || [$other xMin] > [$box xMax] + $margin ||
          [$other yMax] < [$box yMin] - $margin || [$other yMin] > [$box yMax] + $margin} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr again
        }
      }
    }
  }
  puts "nets around cells without pin access ripped up: $again"
}
global_route -end_incremental -congestion_report_file ${output}_congestion.rpt

# Route
# detailed_route can stop with DRT-1231 on a pin that has lost its access point, on a net the ECO did not touch.
# A second attempt of the stage in a new session then routes that cell's nets and its neighbours' again (see
# above). Within one session the router kept the aborted attempt's wires and ended with 802 markers.
if {[catch {detailed_route -output_drc ${output}_drc.rpt -verbose 1} message]} {
  flush stdout
  set log [open ${output}.log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
  close $log
  if {$pins eq ""} {
    utl::error FLW 57 "detailed route stopped: $message"
  }
  set file [open ${output}_no_access.txt a]
  foreach {all name} $pins {
    puts $file [[[sta::sta_to_db_pin [get_pins $name]] getInst] getName]
  }
  close $file
  utl::error FLW 58 "pins without access point, their cells listed in ${output}_no_access.txt for a second attempt"
}
set violations [detailed_route_num_drvs]
puts "router violations: $violations"
if {![design_is_routed]} {
  utl::error FLW 53 "nets left unrouted"
}

write_db $output.odb
if {$violations} {
  utl::error FLW 54 "$violations router violations, listed in ${output}_drc.rpt"
}
