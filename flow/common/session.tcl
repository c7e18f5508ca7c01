# Session setup for the stage scripts of every level

# Threads of a stage. A placement follows the thread count, so it is pinned: 8 for the flows of release 1.3,
# and 4 for the ECO flow of release 1.2, whose records were made at 4.
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

set platform_dir $env(FLOW_HOME)/platforms/asap7

# Liberty of one corner (SS, TT or FF) for the given Vt flavours, plus the macros' views
proc read_libraries {corner flavours macros} {
  global platform_dir
  foreach flavour $flavours {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*] {
        read_liberty $file
      }
    }
  }
  foreach macro $macros {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
}

# Unmatched names in an SDC stop the session. OpenSTA only warns about them, and a
# constraint that silently lands on nothing is exactly what we want to catch.
proc read_sdc_strict {file} {
  rename ::sta::sta_warn ::sta::sta_warn_lenient
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      utl::error STA $id $message
    }
    ::sta::sta_warn_lenient $id $message
  }
  set status [catch {read_sdc $file} result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_lenient ::sta::sta_warn
  if {$status} {
    utl::error FLW 1 "$file: $result"
  }
}

# Wire resistance and capacitance for estimates from placement. The platform's clock figure
# (51 ohm/um) is far above M5's, where the tree will run, so the clock takes M5's.
proc set_placement_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -signal -layers {M2 M3 M4 M5}
  set_wire_rc -clock -layer M5
}
