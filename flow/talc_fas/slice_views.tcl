# Abstract and timing views of the slice for the top level, one corner per session

source flow/common/session.tcl

set view $env(SLICE_VIEW)
set slice_db $env(SLICE_DB)
file mkdir $env(SLICE_VIEWS)

read_db $slice_db

# Abstract
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $env(SLICE_VIEWS)/talc_slice.lef
  exit
}

# Libraries of this corner alone. With several corners loaded, every model takes the slow clock-to-output.
read_libraries [string toupper $view] {LVT RVT SLVT} fakeram_256x128

# The model must serve every mode of the top, so case analysis is dropped and both the functional and the scan
# arcs are kept. The board driver is dropped too, because write_timing_model would count it into every arc.
rename set_case_analysis {}
proc set_case_analysis {args} {}
rename set_driving_cell {}
proc set_driving_cell {args} {}

# Clocks are propagated once the slice has its tree, which leaves the clock pin driving a few root buffers.
# Before that the clock stays ideal: through one unbuffered net and the clock gates it would put over a
# nanosecond into every arc.
set clock_loads [llength [[[[ord::get_db_block] findBTerm clk] getNet] getITerms]]
set ::clock_tree_built [expr {$clock_loads <= 16}]
read_sdc_strict $env(SLICE_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Parasitics: extracted once routed, estimated before
# extract_parasitics leaves the timer without them until its SPEF is read back. Without that, the SS view
# gave the slice's tree 116 to 140 ps of insertion where sign-off reads 233 to 312 ps.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $env(SLICE_VIEWS)/talc_slice_$view.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  set_placement_rc
  estimate_parasitics -placement
}

# The top's tree reaches the slice clock pin, so no source latency belongs in the model
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name talc_slice_$view -cell_name talc_slice $env(SLICE_VIEWS)/talc_slice_$view.lib
