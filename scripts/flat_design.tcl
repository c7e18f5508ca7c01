# Both levels flat in one sta session, at one corner and in one mode. Set by the caller:
#   CORNER                     SS or FF
#   MODE                       func, mbist or scan_shift
#   SLICE_NETLIST, TOP_NETLIST final netlists of talc_slice and talc_fas
#   SLICE_SPEF, TOP_SPEF       their parasitics at that corner

set corner $env(CORNER)
set mode $env(MODE)
set sdc flow/talc_fas/$mode.sdc

# Every input must be there. A missing one stops the check, never passes it.
set missing 0
foreach input [list $env(SLICE_NETLIST) $env(TOP_NETLIST) $env(SLICE_SPEF) $env(TOP_SPEF) $sdc] {
  if {![file exists $input]} {
    puts "$check_name ($mode, $corner): $input is missing"
    incr missing
  }
}
if {$missing} {
  puts "$check_name ($mode, $corner): needs the final netlist and parasitics of both levels, written by a full sign-off run of each"
  puts "[string toupper $check_name] FAIL"
  exit 1
}

# Libraries
suppress_msg 1212
set library_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $library_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]] 0]
  }
}
read_liberty $library_dir/fakeram_256x128.lib

# Netlists and parasitics
read_verilog $env(SLICE_NETLIST)
read_verilog $env(TOP_NETLIST)
link_design talc_fas
foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
  read_spef -path $instance $env(SLICE_SPEF)
}
read_spef $env(TOP_SPEF)

# Constraints with the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "$check_name: flat talc_fas, $mode mode, $corner corner"
