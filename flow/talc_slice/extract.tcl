# Slice extraction of the routed database, in a session of its own

source flow/common/session.tcl

read_db $env(BUILD_DIR)/$env(STAGE).odb

# The extractor drops the router's patches from the database in memory, so the ECO stage
# reads this SPEF and never extracts, and the patches reach the GDS.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $env(BUILD_DIR)/$env(STAGE).spef
