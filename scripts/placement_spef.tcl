# Netlist and estimated parasitics of a placed database, so that the flat checks can be tried
# before routing: DATABASE=FILE.odb NETLIST=FILE.v SPEF=FILE.spef

source flow/common/session.tcl

if {![file exists $env(DATABASE)]} {
  puts "placement_spef: $env(DATABASE) is missing"
  exit 1
}

suppress_message STA 1212
read_libraries SS {LVT RVT SLVT} {fakeram_256x128}
read_db $env(DATABASE)
write_verilog -remove_cells {TAPCELL*} $env(NETLIST)

set_placement_rc
estimate_parasitics -placement -spef_file $env(SPEF)
