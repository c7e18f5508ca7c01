# Slice global placement and scan stitch

source flow/common/session.tcl
source flow/common/checks.tcl

read_libraries SS {LVT RVT SLVT} fakeram_256x128
read_db $env(BUILD_DIR)/3_scan.odb
read_sdc_strict flow/talc_slice/func.sdc

set_placement_rc
set_routing_layers -signal M2-M5 -clock M4-M5

# macro row keep-out
# The memories block M1 to M4, so no horizontal signal layer crosses the macro row, but the
# placer's wire model does not know that. Left free, it spread the write data logic over
# the pair channels, and the router laid those nets straight across the memories. A soft
# blockage over the whole band keeps every cell in the logic strip, and still lets repair
# and clock buffers land beside the memory pins later.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
  }
}
set keep_out [odb::dbBlockage_create $block [$core xMin] $row_bottom [$core xMax] [$core yMax]]
$keep_out setSoft

# channel mouths
# Each pair channel takes all 532 signal nets of its two memories from the strip, and they reach its mouth
# along the strip's top rows, which also carry the wiring of the cells placed there. In a global route of
# commit 3069dca, M2 and M4 were 90 to 100% used in the rows under the mouth of the channel of memories 2
# and 3, and the router took 8 nets of memory 2 west along the strip, up the pin escape and back along the
# north corridor, 300 to 400 um long, which left setup 385 ps short. A partial blockage under each mouth
# halves the room that the global placer may fill there. It stands for global placement only, so that
# detailed placement, repair and the clock tree still use every site.
set mouths {}
set memory_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_memory(\d+)} [$inst getName] -> memory]} {
    dict set memory_boxes $memory [$inst getBBox]
  }
}
set mouth_margin [ord::microns_to_dbu 6.0]
set mouth_depth [ord::microns_to_dbu 8.1]
foreach pair {0 1 2 3} {
  set west [dict get $memory_boxes [expr {2 * $pair}]]
  set east [dict get $memory_boxes [expr {2 * $pair + 1}]]
  set mouth [odb::dbBlockage_create $block [expr {[$west xMax] - $mouth_margin}] [expr {$row_bottom - $mouth_depth}] \
    [expr {[$east xMin] + $mouth_margin}] $row_bottom]
  $mouth setMaxDensity 50
  lappend mouths $mouth
}

# placement
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1
foreach mouth $mouths {
  odb::dbBlockage_destroy $mouth
}

# scan stitch
set scan_chains {clk {0 1 2 3 4 5 6 7 8 9}}
set scan_max_length 700
set scan_report $env(BUILD_DIR)/scan_chains.rpt
source flow/common/scan_stitch.tcl
global_connect

# checks
estimate_parasitics -placement
check_constraints
check_macros
check_supplies

# timing at SS with estimated wires
report_worst_slack -max
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1

write_db $env(BUILD_DIR)/4_global_place.odb
