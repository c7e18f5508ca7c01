# Slice finish: fill, final database, DEF and netlist

source flow/common/session.tcl
source flow/common/checks.tcl

read_db $env(BUILD_DIR)/8_4_vt.odb

# fill
# Every row is filled, as the deck wants. The fillers carry only the rails, so the routing
# stands as it is. Each Vt flavour needs its own fillers, since a gap takes the implant of
# the cells beside it.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supplies

# Vt mix
# The specification allows at most 32% SLVT cells, counted without fill, taps and macros.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match FILLER* $master] || [string match TAPCELL* $master]} {
    continue
  }
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
}
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
if {$slvt > 0.32 * $cells} {
  utl::error FLW 45 "SLVT share above 32%"
}

write_db $env(BUILD_DIR)/8_final.odb
write_def $env(BUILD_DIR)/8_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $env(BUILD_DIR)/final.v
