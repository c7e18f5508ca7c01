# Timing of the finished slice in one mode, on extracted parasitics at SS and FF

source flow/common/session.tcl
source flow/talc_slice/corners.tcl

set mode $env(MODE)
read_corner_libraries
read_db $env(BUILD_DIR)/6_final.odb
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc_strict flow/talc_slice/$mode.sdc

# extraction
# One rule set serves both corners. It is written out and read back per corner, since
# the annotation from the extractor alone reaches only the first corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $env(BUILD_DIR)/6_final.spef
read_spef -corner ss $env(BUILD_DIR)/6_final.spef
read_spef -corner ff $env(BUILD_DIR)/6_final.spef

# timing
puts "mode $mode"
report_corners
report_checks -path_delay max -scenes ss -group_path_count 5 -format end
report_checks -path_delay min -scenes ff -group_path_count 5 -format end
report_checks -path_delay max -scenes ss -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes ff -format full_clock_expanded -fields {fanout cap slew} -digits 1

# clock
report_clock_latency -scenes ss
report_clock_skew -setup -scenes ss
report_clock_skew -hold -scenes ff

# memory paths
set memories [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
report_checks -path_delay max -scenes ss -to [get_pins -of_objects $memories -filter "direction == input"] -group_path_count 3 -format end
report_checks -path_delay max -scenes ss -from $memories -group_path_count 3 -format end

# electrical
report_check_types -max_slew -max_capacitance -max_fanout -violators
