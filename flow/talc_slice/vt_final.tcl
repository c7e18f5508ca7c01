# Slice Vt ECO on the repaired route, the last change to its cells
# The second routing ECO sizes on the first one's parasitics, and the wires that it routes again can
# leave setup misses that only the extraction after it shows (make signoff 18: +4.1 ps in that stage,
# -38.0 ps on its extraction). Cells on those paths are swapped to SLVT, which keeps every wire. The
# output budgets count from the register whose clock arrival is nearest the mean, which the SDC picks
# when it is read, here before the parasitics, so this stage and sign-off can pick different registers
# (sign-off read -0.4 ps on egress_request_words[2] there). The paths to the outputs are therefore
# swapped up to 20 ps of slack, and the others up to 5 ps.

source flow/common/session.tcl
source flow/talc_slice/corners.tcl

set input $env(BUILD_DIR)/8_3_repair
set output $env(BUILD_DIR)/8_4_vt

read_corner_libraries
read_db $input.odb
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc_strict flow/talc_slice/func.sdc
source flow/talc_slice/margins.tcl
source $platform_dir/setRC.tcl
read_spef -corner ss $input.spef
read_spef -corner ff $input.spef
report_corners

# The SLVT cell of the same footprint and pins, or NULL for a cell that is SLVT already
proc faster_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> base flavour]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}SL]
}

# Swaps the drivers along the given paths and returns how many were swapped
proc swap_paths {paths} {
  set swapped 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [catch {sta::sta_to_db_pin $pin} term] || $term eq "NULL"} {
        continue
      }
      set inst [$term getInst]
      set faster [faster_master [$inst getMaster]]
      if {$faster ne "NULL"} {
        $inst swapMaster $faster
        incr swapped
      }
    }
  }
  return $swapped
}

for {set round 1} {$round <= 10} {incr round} {
  set swapped [swap_paths [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max 5]]
  incr swapped [swap_paths [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 200 \
                              -endpoint_path_count 1 -slack_max 20]]
  puts "Vt swap round $round: $swapped cells to SLVT"
  if {!$swapped} {
    break
  }
}

# results
report_corners
report_checks -path_delay max -scenes ss -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay max -scenes ss -to [all_outputs] -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes ff -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -violators
report_design_area
if {![design_is_routed]} {
  utl::error FLW 65 "nets left unrouted"
}

write_db $output.odb
file copy -force ${input}_drc.rpt ${output}_drc.rpt
