# Checks that stop a stage on a broken database or constraint set

# No unconstrained endpoint, unclocked register, missing port delay or loop
proc check_constraints {} {
  set problems [sta::check_timing_cmd 1 1 1 1 1 1 1]
  foreach problem $problems {
    puts "check_timing: [lindex $problem 0]"
    foreach object [lrange $problem 1 end] {
      puts "  $object"
    }
  }
  if {[llength $problems]} {
    utl::error FLW 10 "[llength $problems] kinds of timing setup problems, listed above"
  }
  puts "check_timing: clean"
}

# Every macro is placed inside the core, on the manufacturing grid with its pins on the
# routing tracks, and clear of the others
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      puts "macro $name: not placed"
      incr faults
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name: outside the core"
      incr faults
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      puts "macro $name: origin ($x, $y) off the manufacturing grid"
      incr faults
    }
    set off_track 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      foreach shape [$iterm getGeometries] {
        lassign $shape layer pin_box
        set tracks [$block findTrackGrid $layer]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          lassign [$tracks getGridPatternY 0] origin count step
          set offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - $origin}]
        } else {
          lassign [$tracks getGridPatternX 0] origin count step
          set offset [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $origin}]
        }
        if {$offset % $step} {
          incr off_track
          break
        }
      }
    }
    if {$off_track} {
      puts "macro $name: $off_track pins off their routing tracks"
      incr faults
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set other [[lindex $macros $j] getBBox]
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        puts "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        incr faults
      }
    }
  }
  if {$faults} {
    utl::error FLW 11 "$faults macro placement faults"
  }
  puts "check_macros: [llength $macros] macros legal"
}

# Every supply pin is on its net, and each supply net's grid reaches all of them. This only
# looks: the stage scripts run global_connect after they add cells.
proc check_supplies {} {
  set block [ord::get_db_block]
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
        incr loose
      }
    }
  }
  if {$loose} {
    utl::error FLW 12 "$loose supply pins unconnected"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName] -floorplanning
    }
  }
  puts "check_supplies: clean"
}
