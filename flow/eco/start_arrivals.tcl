# Slice ECO: the latest arrival at the slow corner of every gate output of the start, on placement estimates,
# for the patch script's choice of start nets

source flow/common/session.tcl
source flow/talc_slice/corners.tcl

read_corner_libraries
read_db $env(ECO_START)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc_strict flow/talc_slice/func.sdc
set_placement_rc
estimate_parasitics -placement

set report [open $env(OUTPUT) w]
set count 0
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  set term [sta::sta_to_db_pin $pin]
  if {$term eq "NULL"} {
    continue
  }
  set arrivals {}
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [get_property $pin $property]
    if {[string is double -strict $value]} {
      lappend arrivals $value
    }
  }
  if {[llength $arrivals]} {
    puts $report "[[$term getInst] getName] [[$term getMTerm] getName] [format %.1f [tcl::mathfunc::max {*}$arrivals]]"
    incr count
  }
}
close $report
puts "arrivals written: $count"
