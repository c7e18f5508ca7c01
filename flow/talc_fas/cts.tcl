# Top-level clock tree: a trunk up the spine to the slice clock pins, a built tree for the spine's registers,
# and the spine branch delayed to the slices' own insertion

source flow/common/session.tcl
source flow/common/checks.tcl
source flow/talc_fas/corners.tcl

read_corner_libraries
read_db $env(BUILD_DIR)/3_place.odb
read_sdc_strict flow/talc_fas/func.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

source $platform_dir/setRC.tcl
set_wire_rc -signal -layers {M2 M3 M4 M5 M6 M7}
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set clock_buffer BUFx12_ASAP7_75t_L

# Scan enable and test mode trees
# Placement repaired with the test pins held by case analysis, which leaves test_se as one net of about 3,000
# scan flops. They are released here, so that repair buffers them like any other net.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode test_se}]
repair_design
set_case_analysis 0 [get_ports {test_mode test_se}]

# Clock arrivals
proc mean_arrival {pins {property arrival_max_rise}} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin $property]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc arrival_range {pins property} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property $pin $property]
  }
  set arrivals [lsort -real $arrivals]
  return [format "%.1f to %.1f ps, mean %.1f ps" [lindex $arrivals 0] [lindex $arrivals end] \
    [mean_arrival $pins $property]]
}

# Delay buffers ahead of a branch, one at a time, stopping at the count that brings the mean arrival of its sinks
# at SS nearest the mean of the reference pins plus the offset. The reference is read again after each buffer,
# since a lighter load on a shared driver moves it too.
proc delay_branch {inputs sinks reference offset name x y} {
  global clock_buffer
  set shortfall [expr {[mean_arrival $reference] + $offset - [mean_arrival $sinks]}]
  set stage 0
  set step 0.0
  while {$shortfall > $step / 2} {
    insert_buffer -buffer_cell $clock_buffer -net [get_nets -of_objects [lindex $inputs 0]] -load_pins $inputs \
      -location [list $x [expr {$y + 0.54 * $stage}]] -buffer_name ${name}_$stage -net_name ${name}_$stage
    estimate_parasitics -placement
    set previous $shortfall
    set shortfall [expr {[mean_arrival $reference] + $offset - [mean_arrival $sinks]}]
    set step [expr {$previous - $shortfall}]
    incr stage
  }
  return [list $stage $shortfall]
}

# Register clock pins below a clock net, through the tree's buffers
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm Y] getNet]]
    } else {
      lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $sinks
}

# Slice clock pins off the clock net
# The tree builder would put the four slices on a macro tree of its own, rooted at the middle of the die. They
# get the trunk below instead, so the spine's registers are all that the builder sees.
set clock_net [[$block findBTerm clk] getNet]
set slice_clocks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend slice_clocks $iterm
  }
}
foreach iterm $slice_clocks {
  $iterm disconnect
}

# Spine tree
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

# Long clock wires
# The builder roots the spine's register tree in the middle of the spine, 150 um from the clk pin, with nothing
# between. Extraction read that stage 34 ps slower at FF than the estimate did, which moved the registers
# against the gated branches and the slices. Such runs get repeaters before the trunk is added.
repair_clock_nets -max_wire_length 100
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Root buffer at the pin
# The clk pin is on the south edge of the spine. Without a buffer beside it, the board's driver would see the
# whole wire to the middle of the die. insert_buffer numbers the names it is given, so each new buffer is found
# again as the driver of its loads.
lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
set spine_x [ord::dbu_to_microns $pin_x]
insert_buffer -buffer_cell $clock_buffer -net [get_nets clk] -location [list $spine_x 2.0] \
  -buffer_name clk_root -net_name clk_root
set root [[lindex [$clock_net getITerms] 0] getInst]
set root_net [[$root findITerm Y] getNet]
set spine_inputs {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend spine_inputs [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
foreach iterm $slice_clocks {
  $iterm connect $root_net
}

# Trunk and row taps
# One buffer in the middle of the spine, level with the channel between the slice rows, feeds a tap for each row.
# Each tap sits at the height of its row's clock pins, so the east and west pins hang on wires of equal length.
set rows [dict create]
set slice_pins {}
foreach iterm $slice_clocks {
  lassign [$iterm getAvgXY] found x y
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  dict lappend rows $y $pin
  lappend slice_pins $pin
}
set row_heights [lsort -integer [dict keys $rows]]
set middle [expr {([lindex $row_heights 0] + [lindex $row_heights end]) / 2}]
insert_buffer -buffer_cell $clock_buffer -net [get_nets [$root_net getName]] -load_pins $slice_pins \
  -location [list $spine_x [ord::dbu_to_microns $middle]] -buffer_name clk_trunk_middle -net_name clk_trunk_middle
set trunk_middle [[[lindex $slice_clocks 0] getNet] getFirstOutput]
set trunk_net [[[$trunk_middle getInst] findITerm Y] getNet]
set row_index 0
foreach y $row_heights {
  insert_buffer -buffer_cell $clock_buffer -net [get_nets [$trunk_net getName]] -load_pins [dict get $rows $y] \
    -location [list $spine_x [ord::dbu_to_microns $y]] -buffer_name clk_tap_$row_index -net_name clk_tap_$row_index
  incr row_index
}

# A repeater halves the run of about 150 um from the root to the middle
set middle_input [get_pins [[$trunk_middle getInst] getName]/A]
insert_buffer -buffer_cell $clock_buffer -net [get_nets [$root_net getName]] -load_pins $middle_input \
  -location [list $spine_x [ord::dbu_to_microns [expr {$middle / 2}]]] -buffer_name clk_trunk_south \
  -net_name clk_trunk_south
estimate_parasitics -placement

# Gated branches
# The builder balances each clock gate's clock pin with the registers, so the registers behind a gate come one
# gate and one subtree early (about 20 ps at SS), which costs hold buffers on every path out of the port FIFO.
# Each gate gets delay buffers ahead of it to bring its registers to the mean of the ungated ones.
set gated_sinks {}
set gates [dict create]
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set sinks [clock_sinks [[[sta::sta_to_db_inst $gate] findITerm GCLK] getNet]]
  dict set gates [get_full_name $gate] $sinks
  lappend gated_sinks {*}$sinks
}
set ungated_sinks {}
foreach pin [all_registers -clock_pins -clock clk] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "talc_slice" && $pin ni $gated_sinks} {
    lappend ungated_sinks $pin
  }
}
set index 0
dict for {gate sinks} $gates {
  lassign [[sta::sta_to_db_inst [get_cells $gate]] getLocation] x y
  lassign [delay_branch [get_pins $gate/CLK] $sinks $ungated_sinks 0.0 clk_gate_delay_$index \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] stages shortfall
  puts [format "clock: %s, %d delay stages, %.1f ps short of the ungated registers" $gate $stages $shortfall]
  incr index
}

# Spine branch delayed to the slices
# The slice sinks arrive at the slice pin plus the slice's own insertion, which each corner's timing view gives
# as a clock tree path. The two parts scale differently between corners: the spine's branch is mostly buffer
# delay, the slice's tree has long resistive wires. Balanced at SS alone, make signoff 3 left the spine's
# registers 68 ps early against the slices' middle at FF, and the tree's skew over both levels read 115 ps
# there. Delay buffers go between the root and the spine tree one at a time, for as long as the larger of the
# two corners' skews falls. Arrivals are the latest over the loaded corners (SS) and the earliest (FF).
set insertion [dict create SS [slice_insertion $env(SLICE_VIEWS)/talc_slice_ss.lib] \
  FF [slice_insertion $env(SLICE_VIEWS)/talc_slice_ff.lib]]
set spine_sinks {}
foreach pin [all_registers -clock_pins -clock clk] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "talc_slice"} {
    lappend spine_sinks $pin
  }
}

proc arrival_bounds {pins property} {
  set arrivals [lsort -real [lmap pin $pins { get_property $pin $property }]]
  return [list [lindex $arrivals 0] [lindex $arrivals end]]
}

# Skew over both levels at one corner, from the spine's registers and the slice pins plus the view's insertion
proc corner_skew {spine_sinks slice_pins property slice_range} {
  lassign [arrival_bounds $spine_sinks $property] spine_first spine_last
  lassign [arrival_bounds $slice_pins $property] pin_first pin_last
  lassign $slice_range slice_min slice_max
  set first [expr {min($spine_first, $pin_first + $slice_min)}]
  set last [expr {max($spine_last, $pin_last + $slice_max)}]
  return [expr {$last - $first}]
}

proc both_skews {spine_sinks slice_pins insertion} {
  return [list [corner_skew $spine_sinks $slice_pins arrival_max_rise [dict get $insertion SS]] \
    [corner_skew $spine_sinks $slice_pins arrival_min_rise [dict get $insertion FF]]]
}

set skews [both_skews $spine_sinks $slice_pins $insertion]
puts [format "clock: slice insertion %.1f to %.1f ps at SS, %.1f to %.1f ps at FF" \
  {*}[dict get $insertion SS] {*}[dict get $insertion FF]]
puts [format "clock: no delay stage, skew %.1f ps at SS and %.1f ps at FF" {*}$skews]
set stage 0
while {1} {
  set feed [[sta::sta_to_db_pin [lindex $spine_inputs 0]] getNet]
  insert_buffer -buffer_cell $clock_buffer -net [get_nets [$feed getName]] -load_pins $spine_inputs \
    -location [list [expr {$spine_x + 1.0}] [expr {3.0 + 0.54 * $stage}]] \
    -buffer_name clk_spine_delay_$stage -net_name clk_spine_delay_$stage
  estimate_parasitics -placement
  set trial [both_skews $spine_sinks $slice_pins $insertion]
  puts [format "clock: %d delay stages, skew %.1f ps at SS and %.1f ps at FF" [expr {$stage + 1}] {*}$trial]
  if {[tcl::mathfunc::max {*}$trial] >= [tcl::mathfunc::max {*}$skews]} {
    # The last buffer is taken out again by hand: its loads go back to the net that feeds it
    set added_net [[sta::sta_to_db_pin [lindex $spine_inputs 0]] getNet]
    set added [[$added_net getFirstOutput] getInst]
    foreach pin $spine_inputs {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $feed
    }
    odb::dbInst_destroy $added
    odb::dbNet_destroy $added_net
    estimate_parasitics -placement
    break
  }
  set skews $trial
  incr stage
}
puts [format "clock: %d delay stages kept, skew %.1f ps at SS and %.1f ps at FF (estimated)" $stage {*}$skews]

# Legalization
detailed_placement
check_placement -verbose

# Constraints with the tree in place
# The port budgets count from the registers' mean arrival, so the SDC is read again.
set ::clock_tree_built 1
read_sdc_strict flow/talc_fas/func.sdc
set_propagated_clock [all_clocks]
slice_capture_allowance
estimate_parasitics -placement

# Clock figures
report_clock_latency -scenes ss
report_clock_latency -include_internal_latency -scenes ss -clocks clk
report_clock_latency -include_internal_latency -scenes ff -clocks clk
report_clock_skew -setup -scenes ss
report_clock_skew -setup -include_internal_latency -scenes ss
report_clock_skew -hold -include_internal_latency -scenes ff
foreach {corner property} {SS arrival_max_rise FF arrival_min_rise} {
  puts "clock at $corner, slice pins: [arrival_range $slice_pins $property]"
  puts "clock at $corner, spine registers: [arrival_range $spine_sinks $property]"
}

# Setup repair at SS
report_corners
repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose

# Hold repair at FF
# The shift enable is released so that the scan paths get hold buffers too.
unset_case_analysis [get_ports test_se]
repair_timing -hold -hold_margin 15 -verbose
set_case_analysis 0 [get_ports test_se]
detailed_placement
check_placement -verbose
global_connect

# Results
estimate_parasitics -placement
report_corners
report_checks -path_delay max -scenes ss -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes ff -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_design_area
check_supplies

write_db $env(BUILD_DIR)/4_cts.odb
