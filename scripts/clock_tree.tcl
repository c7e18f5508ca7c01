# Clock insertion and skew over both levels against the specification's 595 ps and 100 ps
# (scripts/flat_design.tcl lists the inputs)

set check_name clock_tree
source scripts/flat_design.tcl

set insertion_limit 595.0
set skew_limit 100.0

# Register and memory clock pins
set sinks [concat [all_registers -clock_pins] \
  [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] -filter "name == clk"]]

# Arrivals are read after a full timing update. Insertion is the late arrival. Skew is taken
# between mid arrivals, halfway between early and late, so that the 5% derate is not counted
# as skew.
worst_slack -max
set failed 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set count 0
  set latest -1e30
  set earliest_mid 1e30
  set latest_mid -1e30
  foreach pin $sinks {
    if {[get_name [get_property $pin clocks]] ne $clock_name} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if {$late eq "NULL" || $early eq "NULL"} {
      continue
    }
    incr count
    set late_ps [expr {[$late arrival] * 1e12}]
    set mid_ps [expr {([$late arrival] + [$early arrival]) * 0.5e12}]
    if {$late_ps > $latest} {
      set latest $late_ps
      set latest_pin [get_full_name $pin]
    }
    if {$mid_ps < $earliest_mid} {
      set earliest_mid $mid_ps
      set early_pin [get_full_name $pin]
    }
    if {$mid_ps > $latest_mid} {
      set latest_mid $mid_ps
      set late_pin [get_full_name $pin]
    }
  }
  if {$count == 0} {
    puts "$clock_name: reaches no sink"
    incr failed
    continue
  }
  set skew [expr {$latest_mid - $earliest_mid}]
  puts [format "%s: %d sinks, insertion %.1f ps at %s (limit %.0f)" $clock_name $count $latest $latest_pin $insertion_limit]
  puts [format "%s: skew %.1f ps, from %s to %s (limit %.0f)" $clock_name $skew $early_pin $late_pin $skew_limit]
  if {$latest > $insertion_limit || $skew > $skew_limit} {
    incr failed
  }
}

if {$failed} {
  puts "CLOCK_TREE FAIL"
  exit 1
}
puts "CLOCK_TREE PASS"
