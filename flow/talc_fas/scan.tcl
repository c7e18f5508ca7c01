# Scan insertion on the spine's flops. The slices arrive with their own chains.

source flow/common/session.tcl

read_db $env(BUILD_DIR)/2_1_floorplan.odb

source flow/common/scan_insert.tcl

write_db $env(BUILD_DIR)/2_2_scan.odb
