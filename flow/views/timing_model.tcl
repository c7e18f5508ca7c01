# Timing model of one level at one corner

source flow/common/session.tcl
set_thread_count $env(VIEWS_THREADS)

set level $env(LEVEL)
set corner $env(CORNER)

# Libraries of this corner alone. With several corners loaded, every model takes the slow clock-to-output.
# The memory has one typical view, read at every corner, so figures that rest on it are estimates.
read_libraries [string toupper $corner] {LVT RVT SLVT} {}
foreach file $env(MACRO_LIBERTY) {
  read_liberty $file
}
read_db $env(DATABASE)

# The model must serve every mode of the parent, so case analysis is dropped and both the functional and the
# scan arcs are kept. The board driver is dropped too, because write_timing_model would count it into every arc.
rename set_case_analysis {}
proc set_case_analysis {args} {}
rename set_driving_cell {}
proc set_driving_cell {args} {}

set ::clock_tree_built 1
set ::timing_model 1
read_sdc_strict $env(SDC)
set_propagated_clock [all_clocks]

# Parasitics go in after the SDC. Read before it, they kept the reduced models its mean arrival had built without
# the port loads, and the slice's SS view came out 22 ps slower.
read_spef $env(SPEF)

# The parent's tree reaches the clock pins, so no source latency belongs in the model
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${level}_$corner -cell_name $level $env(OUTPUT)
