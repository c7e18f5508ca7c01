# Top-level placement: global placement, scan stitch, electrical repair and legalization

source flow/common/session.tcl
source flow/common/checks.tcl

read_libraries SS {LVT RVT SLVT} {}
read_liberty $env(SLICE_VIEWS)/talc_slice_ss.lib
read_db $env(BUILD_DIR)/2_3_pdn.odb
read_sdc_strict flow/talc_fas/func.sdc

# The platform's bars, and no scan flop or clock gate for new logic
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]

# Wires up to M7, the top signal layer
source $platform_dir/setRC.tcl
set_wire_rc -signal -layers {M2 M3 M4 M5 M6 M7}
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# Port buffers
# buffer_ports leaves out inputs under case analysis, so test_mode and test_se get theirs by hand
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
foreach port {test_mode test_se} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Global placement
# The spine is mostly empty, so a density of 0.6 keeps each row register beside the slice pins it serves
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1
write_db $env(BUILD_DIR)/3_1_global_place.odb

# Scan stitch
# Seven chains on clk and one on reg_clk take test_si[7:0] and test_so[7:0]. The slices' chains are wired in
# the RTL.
set scan_chains {clk {0 1 2 3 4 5 6} reg_clk {7}}
set scan_max_length 700
set scan_report $env(BUILD_DIR)/scan_chains.rpt
source flow/common/scan_stitch.tcl

# Repair
estimate_parasitics -placement
repair_design
repair_tie_fanout [get_full_name [lindex [get_lib_cells TIELOx1_ASAP7_75t_L] 0]]/L
repair_tie_fanout [get_full_name [lindex [get_lib_cells TIEHIx1_ASAP7_75t_L] 0]]/H

# Supplies of the buffers and ties added here
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies

# Timing at SS, functional mode, estimated wires
estimate_parasitics -placement
check_constraints
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_design_area

# Layout picture, without the supply nets so that the spine's cells show
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $env(BUILD_DIR)/talc_fas_place.png

write_db $env(BUILD_DIR)/3_place.odb
