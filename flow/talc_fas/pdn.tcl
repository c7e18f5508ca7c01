# Top-level power grid: rails in the spine, M7 straps onto the slice M6 pins, a mesh on M8 and M9

source flow/common/session.tcl
source flow/common/checks.tcl

read_libraries SS {LVT} {}
read_db $env(BUILD_DIR)/2_2_scan.odb

# The platform leaves M8 and M9 without resistance, which stops the drop analysis. These are the extraction
# rules' figures, in kohm per um, the unit that the Liberty read above sets.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M9 carries the top pins, where the bumps feed the grid.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4
add_pdn_connect -grid top -layers {M1 M2}
# pdngen's default arrays break the deck's cut spacing from V6 up (45, 46 and 57 nm), so the cuts are spread
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices
# The M7 straps run over every slice and drop onto its M6 supply pins, with the same spread V6 cuts
define_pdn_grid -macro -cells talc_slice -name slices -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen
check_supplies

write_db $env(BUILD_DIR)/2_3_pdn.odb
