# Slice floorplan: outline, pin edge, macro row, taps and power grid

source flow/common/session.tcl
source flow/common/checks.tcl

read_libraries SS {LVT RVT SLVT} fakeram_256x128
read_db $env(BUILD_DIR)/1_synth.odb
read_sdc_strict flow/talc_slice/func.sdc

# outline
# The width takes the 12 um pin escape and four macro pairs of 16.72 + 15.5 + 16.72 um back
# to back, with 0.3 um to spare at the east edge, which keeps the top's die near 1.5 to 1.
# The height gives 52% at placement: 11,236 um2 of memories and 4,282 um2 of placed cells
# (3,883 from synthesis, 353 for the scan flops and 46 of repair) over 29,717 um2 of core.
set core_width 208.062
set core_height 142.83
set margin 0.54
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]

# pin edge
# All signal pins sit on the west edge in one fixed order, south to north. The order
# holds in the mirrored copies at the top too, since mirroring about y keeps it.
proc port_bits {names} {
  set bits {}
  foreach name $names {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set bit_name [$bterm getName]
      if {$bit_name eq $name} {
        lappend found [list 0 $bit_name]
      } elseif {[regexp {^(.*)\[(\d+)\]$} $bit_name -> base index] && $base eq $name} {
        lappend found [list $index $bit_name]
      }
    }
    if {![llength $found]} {
      utl::error FLW 20 "no port $name"
    }
    foreach bit [lsort -integer -index 0 $found] {
      lappend bits [lindex $bit 1]
    }
  }
  return $bits
}

set south_pins [port_bits {
  source_valid source_sop source_last source_data source_keep source_flow
  source_frame_start source_marker source_timestamp source_sequence
  egress_grant egress_hold rst_n
}]
set north_pins [port_bits {
  egress_request egress_request_output egress_request_words egress_valid egress_last
  egress_data egress_keep egress_output
  regbus_req regbus_write regbus_addr regbus_wdata regbus_ack regbus_rdata
  bist_active bist_valid bist_write bist_addr bist_pattern bist_check bist_clear bist_fail
  test_mode test_se test_si test_so
}]

# The clock enters at mid-height. Both halves share one pitch, a whole number of M4 tracks.
set middle [expr {$die_height / 2}]
set south_start [expr {$core_bottom + 1.0}]
set north_end [expr {$core_top - 1.0}]
set room [expr {min(($middle - 1.0 - $south_start) / [llength $south_pins], ($north_end - $middle - 1.0) / [llength $north_pins])}]
set pitch [expr {min(6, int($room / 0.048)) * 0.048}]
place_pin -pin_name clk -layer M4 -location [list 0 $middle] -force_to_die_boundary
set y $south_start
foreach pin $south_pins {
  place_pin -pin_name $pin -layer M4 -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $pitch}]
}
set y [expr {$north_end - ([llength $north_pins] - 1) * $pitch}]
foreach pin $north_pins {
  place_pin -pin_name $pin -layer M4 -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $pitch}]
}
puts "pin edge: [expr {[llength $south_pins] + [llength $north_pins] + 1}] pins at a pitch of $pitch um"

# macro row
# Memory m is bank m % 2 of slot m / 2. Each slot is one pair: bank 0 mirrored on the
# west, bank 1 on the east, pins facing across a channel. Pairs stand back to back
# from the pin escape channel eastwards.
# The pair channel is 15.5 um. The 532 wires of each pair's signal pins (read data, write
# data, address and controls) climb it from the logic strip, and at 12 um its mouth had
# about 440 tracks after the router's derating, which left overflow there.
set escape 12.0
set channel 15.5
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macro_width [ord::dbu_to_microns [[[$block findInst [lindex $macros 0]] getMaster] getWidth]]
set macro_height [ord::dbu_to_microns [[[$block findInst [lindex $macros 0]] getMaster] getHeight]]
set pair_width [expr {2 * $macro_width + $channel}]
# The row stops 5 um short of the north edge. The macros block M2 and M4, the only
# horizontal signal layers, so without this corridor the nets from the north pin group to
# the channels must go round by the logic strip. The bottom is a multiple of 48 nm, which
# puts the memory pins on M4 tracks.
set corridor 5.0
set macro_bottom [expr {floor(($core_top - $corridor - $macro_height) / 0.048) * 0.048}]
foreach name [lsort -dictionary $macros] {
  if {![regexp {u_memory(\d+)} $name -> memory]} {
    utl::error FLW 21 "macro $name is not one of the memories"
  }
  set slot [expr {$memory / 2}]
  set x [expr {$core_left + $escape + $slot * $pair_width}]
  if {$memory % 2} {
    place_macro -macro_name $name -location [list [expr {$x + $macro_width + $channel}] $macro_bottom] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $macro_bottom] -orientation MY
  }
}

# ties
set tie_low [lindex [get_lib_cells TIELOx1_ASAP7_75t_L] 0]
set tie_high [lindex [get_lib_cells TIEHIx1_ASAP7_75t_L] 0]
repair_tie_fanout [get_full_name $tie_low]/L
repair_tie_fanout [get_full_name $tie_high]/H

# taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 -halo_width_y 1.0

# power grid
source flow/talc_slice/pdn.tcl

check_macros
check_supplies

write_db $env(BUILD_DIR)/2_floorplan.odb
