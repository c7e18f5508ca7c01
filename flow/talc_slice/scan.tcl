# Slice scan insertion

source flow/common/session.tcl

read_db $env(BUILD_DIR)/2_floorplan.odb

source flow/common/scan_insert.tcl
global_connect

write_db $env(BUILD_DIR)/3_scan.odb
