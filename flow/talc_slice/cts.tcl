# Slice clock tree and the first timing repair with real clock arrivals

source flow/common/session.tcl
source flow/common/checks.tcl
source flow/talc_slice/corners.tcl

read_corner_libraries
read_db $env(BUILD_DIR)/5_place.odb
read_sdc_strict flow/talc_slice/func.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set_placement_rc
set_routing_layers -signal M2-M5 -clock M4-M5
set block [ord::get_db_block]

# memory clock pins off the tree
# The tree builder puts macro clock pins on a tree of their own and balances it coarsely
# against the registers. The memory clock pins are taken off the clock net here and hung on
# the register tree below, so they arrive with the flops around them.
set clock_net [[$block findBTerm clk] getNet]
set memory_clocks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend memory_clocks [list [[$iterm getInst] getName] $iterm]
  }
}
set memory_clocks [lmap item [lsort -dictionary -index 0 $memory_clocks] {lindex $item 1}]
foreach iterm $memory_clocks {
  $iterm disconnect
}

# tree
# SLVT BUFx12 throughout, with the clock wires estimated on M5 (19 ohm/um rather than the
# platform's 51). With LVT buffers and the default clusters of about 11 flops the tree had
# six levels and reached the registers at 291 to 386 ps. SLVT and clusters of up to 30
# flops give four or five levels and 258 to 303 ps, for about 200 SLVT cells. The
# non-default rule is left off: repair after the tree stops on it.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list BUFx12_ASAP7_75t_SL \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -repair_clock_nets -apply_ndr none

# far registers
# A leaf buffer can serve a register up to the cluster diameter away. On the layout of talc_slice
# route 1, one leaf had two registers 39 and 49 um off and a dummy load beside the buffer, and
# sign-off read 157.6 ps of clock slew at TT there (limit 60). 4,847 of the 4,852 registers
# were within 25 um of their leaf. A register more than 20 um from its leaf buffer moves to the
# leaf buffer nearest to it, which is level with its own in the tree.
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf* [$inst getName]]} {
    set output [$inst findITerm Y]
    lassign [$output getAvgXY] found x y
    lappend leaves [list [$output getNet] $x $y]
  }
}
set reach [ord::microns_to_dbu 20]
set moved 0
foreach leaf $leaves {
  lassign $leaf net leaf_x leaf_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$distance <= $reach} {
      continue
    }
    set nearest $net
    set nearest_distance $distance
    foreach other $leaves {
      lassign $other other_net other_x other_y
      set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$other_distance < $nearest_distance} {
        set nearest $other_net
        set nearest_distance $other_distance
      }
    }
    if {$nearest ne $net} {
      $iterm disconnect
      $iterm connect $nearest
      incr moved
      puts [format "clock: %s from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] [$net getName] \
        [ord::dbu_to_microns $distance] [$nearest getName] [ord::dbu_to_microns $nearest_distance]]
    }
  }
}
puts "clock: $moved registers moved to a nearer leaf"

# A register that is still out of reach of every leaf moves next to the nearest leaf buffer, and the
# legalizer finds it a site there. A leaf buffer of its own would hang it one long wire below the
# leaf level: the memory test address registers came 52 ps after the mean of the port registers so.
set placed 0
foreach leaf $leaves {
  lassign $leaf net leaf_x leaf_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$distance <= $reach} {
      continue
    }
    set inst [$iterm getInst]
    lassign [$inst getLocation] inst_x inst_y
    $inst setLocation [expr {$inst_x + $leaf_x - $x}] [expr {$inst_y + $leaf_y - $y}]
    incr placed
    puts [format "clock: %s moved %.1f um to its leaf on %s" [$inst getName] [ord::dbu_to_microns $distance] \
      [$net getName]]
  }
}
puts "clock: $placed registers moved next to their leaf"

# clock entry buffer
# The clk pin is at mid-height of the west edge, up in the macro row band, and the root of
# the tree lands in the middle of the strip. The port alone then drove about 30 fF of wire,
# which took 136 ps through the SDC's port driver on global route parasitics. A BUFx12
# beside the pin takes that wire instead.
set port_net [[$block findBTerm clk] getNet]
set root_pins [$port_net getITerms]
set entry_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set entry [odb::dbInst_create $block $entry_master clkbuf_entry]
lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
$entry setLocation [[$block getCoreArea] xMin] [expr {$pin_y - [$entry_master getHeight] / 2}]
$entry setPlacementStatus PLACED
set entry_net [odb::dbNet_create $block clknet_entry]
$entry_net setSigType CLOCK
foreach iterm $root_pins {
  $iterm disconnect
  $iterm connect $entry_net
}
[$entry findITerm A] connect $port_net
[$entry findITerm Y] connect $entry_net

# memory clock buffers
# The memory clock pins sit at the north end of the pair channels, about 85 um above the
# nearest register, so a leaf of the register tree reaches them late. Each pair gets two
# BUFx12 instead: one at the foot of its channel and one at the top, between the two clock
# pins. The foot buffer hangs on whichever tree net near the channel brings the memories
# closest to the registers' median arrival. On the current placement that is a net of the
# first level below the root for every pair.
set_propagated_clock [all_clocks]
set_placement_rc
estimate_parasitics -placement

set register_arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "fakeram_256x128"} {
    lappend register_arrivals [get_property $pin arrival_max_rise]
  }
}
set register_arrivals [lsort -real $register_arrivals]
set target [lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]]
puts [format "register clock arrival at SS: %.1f to %.1f ps, median %.1f ps" \
  [lindex $register_arrivals 0] [lindex $register_arrivals end] $target]

# Only nets that feed other tree buffers are candidates. A leaf net is already as late as
# the registers, and the two memory buffers would come on top of that.
set tree_nets {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  foreach sink [$net getITerms] {
    if {[string match clkbuf* [[$sink getInst] getName]] && [[$sink getMTerm] getName] eq "A"} {
      lappend tree_nets $net
      break
    }
  }
}
puts "[llength $tree_nets] tree nets above the leaves"

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set buffer_width [$buffer_master getWidth]
set buffer_height [$buffer_master getHeight]
set row_bottom [[[lindex $memory_clocks 0] getInst] getBBox]
set foot_y [expr {[$row_bottom yMin] - 2 * $buffer_height}]
set reach [ord::microns_to_dbu 80]
for {set pair 0} {$pair < 4} {incr pair} {
  set pins [lrange $memory_clocks [expr {2 * $pair}] [expr {2 * $pair + 1}]]
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / 2}]
    set y [expr {$y + $pin_y / 2}]
  }
  set x [expr {$x - $buffer_width / 2}]

  set top [odb::dbInst_create $block $buffer_master clkbuf_memory_$pair]
  $top setLocation $x [expr {$y - $buffer_height}]
  $top setPlacementStatus PLACED
  set top_net [odb::dbNet_create $block clknet_memory_$pair]
  $top_net setSigType CLOCK
  [$top findITerm Y] connect $top_net
  foreach iterm $pins {
    $iterm connect $top_net
  }
  set foot [odb::dbInst_create $block $buffer_master clkbuf_memory_foot_$pair]
  $foot setLocation $x $foot_y
  $foot setPlacementStatus PLACED
  set foot_net [odb::dbNet_create $block clknet_memory_foot_$pair]
  $foot_net setSigType CLOCK
  [$foot findITerm Y] connect $foot_net
  [$top findITerm A] connect $foot_net

  # Try every tree net driven within reach of the foot and keep the best.
  set memory_pin [get_pins [[lindex $pins 0] getName]]
  set best ""
  foreach net $tree_nets {
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $foot_y) > $reach} {
      continue
    }
    [$foot findITerm A] connect $net
    estimate_parasitics -placement
    set error [expr {abs([get_property $memory_pin arrival_max_rise] - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
    }
    [$foot findITerm A] disconnect
  }
  if {$best eq ""} {
    utl::error FLW 30 "no clock tree net within reach of memory pair $pair"
  }
  [$foot findITerm A] connect $best
  estimate_parasitics -placement
  puts [format "memory pair %d: foot buffer on %s, memory clock at %.1f ps" \
    $pair [$best getName] [get_property $memory_pin arrival_max_rise]]
}

# legalization
detailed_placement
check_placement -verbose

# constraints with the tree in place
# The port budgets now count from the registers' mean arrival, so the SDC is read again.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc_strict flow/talc_slice/func.sdc
estimate_parasitics -placement

# clock figures at SS
report_clock_latency -scenes ss
report_clock_skew -setup -scenes ss
report_clock_skew -hold -scenes ff

# setup repair at SS
# The memory paths are repaired to the specification's 50 ps from here on, not only in the last ECO. With
# the margin there alone, make signoff 6 left the memory test's mux select 35 ps short of it on memory 7.
source flow/talc_slice/margins.tcl
report_corners
repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose

# hold repair at FF
# The shift enable is released so that the scan paths get hold buffers too.
unset_case_analysis [get_ports test_se]
repair_timing -hold -hold_margin 15 -verbose
set_case_analysis 0 [get_ports test_se]
detailed_placement
check_placement -verbose
global_connect

# results
estimate_parasitics -placement
report_corners
report_checks -path_delay max -scenes ss -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes ff -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_design_area
check_supplies

write_db $env(BUILD_DIR)/6_cts.odb
