# One mode's constraints on the stitched slice: every name matches and every endpoint is timed

source flow/common/session.tcl
source flow/common/checks.tcl

read_libraries SS {LVT RVT SLVT} fakeram_256x128
read_db $env(BUILD_DIR)/4_global_place.odb
read_sdc_strict flow/talc_slice/$env(MODE).sdc

check_constraints
