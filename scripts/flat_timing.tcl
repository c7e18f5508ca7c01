# Setup and hold across both levels, flat, in one mode at one corner
# (scripts/flat_design.tcl lists the inputs)

set check_name flat_timing
source scripts/flat_design.tcl

report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "setup: worst %.1f ps, total negative %.1f ps" $setup [total_negative_slack -max]]
puts [format "hold: worst %.1f ps, total negative %.1f ps" $hold [total_negative_slack -min]]
if {$setup < 0 || $hold < 0} {
  puts "FLAT_TIMING FAIL"
  exit 1
}
puts "FLAT_TIMING PASS"
