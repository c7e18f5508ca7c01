# Netlist of a database for simulation and flat timing: DATABASE=FILE.odb NETLIST=FILE.v

if {![file exists $env(DATABASE)]} {
  puts "write_netlist: $env(DATABASE) is missing"
  exit 1
}
read_db $env(DATABASE)

# Taps have no function and no Liberty
write_verilog -remove_cells {TAPCELL*} $env(NETLIST)
