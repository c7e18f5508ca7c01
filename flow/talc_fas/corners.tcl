# Slow and fast corners for the top-level stages from the clock tree on

# SS for setup and FF for hold, every Vt flavour, and the slice model of the same corner
proc read_corner_libraries {} {
  global platform_dir
  define_corners ss ff
  foreach {corner files view} {ss SS ss ff FF ff} {
    foreach flavour {LVT RVT SLVT} {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${files}_nldm_*.lib*] {
          read_liberty -corner $corner $file
        }
      }
    }
    read_liberty -corner $corner $::env(SLICE_VIEWS)/talc_slice_$view.lib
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

# The slice's insertion is read from the clock tree paths of its timing view's clock pin, which no query returns
proc slice_insertion {view} {
  set file [open $view]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  set pin [string range $text $start [string first {pin(} $text [expr {$start + 5}]]]
  regexp {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $pin all minimum
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $pin all maximum
  return [list $minimum $maximum]
}

# Allowance on captures inside the slices
# write_timing_model leaves the SDC's derates out: the setup and hold figures of a slice input count the
# slice's own clock tree at its nominal delay, where flat timing stretches it by 5% (on-chip variation in
# func.sdc). At FF that was 10 ps on the hold check of bist_addr[5] in make signoff 3. The repair stages
# therefore add 5% of the view's latest insertion to the clock uncertainty at the slice clock pins, which
# only checks captured inside a slice see: hold at FF and setup at SS, on top of the SDC's 8 and 27 ps.
# The sign-off constraints are left as they are, and flat timing judges these paths.
proc slice_capture_allowance {} {
  lassign [slice_insertion $::env(SLICE_VIEWS)/talc_slice_ss.lib] ss_min ss_max
  lassign [slice_insertion $::env(SLICE_VIEWS)/talc_slice_ff.lib] ff_min ff_max
  set hold [expr {8 + 0.05 * $ff_max}]
  set setup [expr {27 + 0.05 * $ss_max}]
  set pins [get_pins -of_objects [get_cells -filter "ref_name == talc_slice"] -filter "lib_pin_name == clk"]
  set_clock_uncertainty -hold $hold $pins
  set_clock_uncertainty -setup $setup $pins
  puts [format "slice captures: clock uncertainty %.1f ps for hold and %.1f ps for setup" $hold $setup]
}
