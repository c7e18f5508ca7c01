# Slow and fast corners for the stages from the clock tree on

# SS for setup and FF for hold, each with every Vt flavour and the memory's typical view.
# The memory view is read into both corners, and the SDC derates it by 10%.
proc read_corner_libraries {} {
  global platform_dir
  define_corners ss ff
  foreach {corner files} {ss SS ff FF} {
    foreach flavour {LVT RVT SLVT} {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${files}_nldm_*.lib*] {
          read_liberty -corner $corner $file
        }
      }
    }
    read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x128.lib
  }
}

# Setup and hold for the stage logs. Setup binds at SS and hold at FF.
proc report_corners {} {
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  puts "setup violations at SS: [sta::endpoint_violation_count max]"
  puts "hold violations at FF: [sta::endpoint_violation_count min]"
}
