# Slice ECO: routing of the patched database. The clock tree and the nets of the slice's port paths keep
# their wires; every other signal net is routed again, globally and then in detail.

source flow/common/session.tcl

read_db $env(BUILD_DIR)/2_patch.odb
set block [ord::get_db_block]

# kept wires
# Routing only the patch's nets between the start's wires left 4,402 gcells of overflow around the output
# controllers, and detailed routing took five minutes an iteration to fall from 35,930 to 3,199 markers in
# eight. With the other signal nets routed again too, global routing ends with 3. The clock tree and the port
# paths keep their wires, so that the slice's clock arrivals and boundary arcs stay as they were.
set kept [dict create]
set ports [open $env(BUILD_DIR)/port_nets.txt]
foreach name [split [string trim [read $ports]] "\n"] {
  dict set kept $name 1
}
close $ports
set rerouted 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [$net isSpecial] || [dict exists $kept [$net getName]]
      || [$net getSigType] eq "CLOCK"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "start nets routed again: $rerouted, port path nets kept: [dict size $kept]"

# global route
# The global router takes the wired nets as routed and their wires as blockages.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.10
pin_access
global_route -congestion_report_file $env(BUILD_DIR)/3_route_congestion.rpt -congestion_iterations 50 -verbose \
  -allow_congestion
set unguided 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] >= 2
      && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided} {
  utl::error FLW 80 "$unguided nets have neither wires nor guides"
}

# detailed route
# The router's last few markers can sit for many iterations between the supply vias, so it stops after 15.
# Each round after that moves the new cells near the markers off the supply strap columns and routes again
# the nets of the markers and the signal nets of every cell within 3 um of them.
detailed_route -output_drc $env(BUILD_DIR)/3_route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 15 -verbose 1
set violations [detailed_route_num_drvs]
puts "router violations: $violations"

# Marker windows: each marker's box widened by 3 um
proc marker_windows {report} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set windows {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x1 y1 x2 y2]} {
      lappend windows [list [expr {round(($x1 - 3) * $dbu)}] [expr {round(($y1 - 3) * $dbu)}] \
        [expr {round(($x2 + 3) * $dbu)}] [expr {round(($y2 + 3) * $dbu)}]]
    }
  }
  close $file
  return $windows
}

proc in_windows {windows x1 y1 x2 y2} {
  foreach window $windows {
    lassign $window wx1 wy1 wx2 wy2
    if {$x2 >= $wx1 && $x1 <= $wx2 && $y2 >= $wy1 && $y1 <= $wy2} {
      return 1
    }
  }
  return 0
}

# New cells off the strap columns
# The last markers of the patched slice were M4 shorts and spacing at the via stacks of an M5 strap pair
# (x 76.4 to 76.7 um), where the patch had put five new cells under the pair among the start's. Routing the
# nets again left the same 6 markers in each round; with the 17 new cells under the columns near them moved
# by up to 2.3 um, the round ended at 0 (record release_1_2_eco_3). Only new cells move, each to the nearest
# free site within 1 um up or down and 4 um across that stays one site clear of both straps. Nets on
# the port paths keep their wires here too.
proc clear_strap_columns {windows} {
  global added
  set block [ord::get_db_block]
  set columns {}
  foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} {
          lappend columns [list [expr {[$wire xMin] - 54}] [expr {[$wire xMax] + 54}]]
        }
      }
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[in_windows $windows [$box xMin] [expr {[$box yMin] - 2000}] [$box xMax] [expr {[$box yMax] + 2000}]]} {
      lappend rows $row
    }
  }
  set occupied [dict create]
  set movers {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![in_windows $windows [expr {[$box xMin] - 6000}] [expr {[$box yMin] - 2000}] \
          [expr {[$box xMax] + 6000}] [expr {[$box yMax] + 2000}]]} {
      continue
    }
    if {[dict exists $added [$inst getName]]
        && [in_windows $windows [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        && [on_columns $columns [$box xMin] [$box xMax]]} {
      lappend movers $inst
    }
    # A mover's own sites stay taken, so that one left in place never overlaps another moved there
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set moved {}
  foreach inst $movers {
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set best {}
    foreach row $rows {
      set row_box [$row getBBox]
      set dy [expr {abs([$row_box yMin] - [$box yMin])}]
      if {$dy > 1000} {
        continue
      }
      set site [[$row getSite] getWidth]
      set x0 [$row_box xMin]
      set first [expr {([$box xMin] - 4000 - $x0) / $site}]
      set last [expr {([$box xMin] + 4000 - $x0) / $site}]
      for {set k $first} {$k <= $last} {incr k} {
        set x [expr {$x0 + $k * $site}]
        set cost [expr {abs($x - [$box xMin]) + $dy}]
        if {$x < $x0 || $x + $width > [$row_box xMax] || ($best ne {} && $cost >= [lindex $best 0])
            || [on_columns $columns $x [expr {$x + $width}]]} {
          continue
        }
        set free 1
        if {[dict exists $occupied [$row_box yMin]]} {
          foreach span [dict get $occupied [$row_box yMin]] {
            if {$x + $width > [lindex $span 0] && $x < [lindex $span 1]} {
              set free 0
              break
            }
          }
        }
        if {$free} {
          set best [list $cost $row $x]
        }
      }
    }
    if {$best eq {}} {
      continue
    }
    lassign $best cost row x
    set y [[$row getBBox] yMin]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    dict lappend occupied $y [list $x [expr {$x + $width}]]
    lappend moved $inst
  }
  puts "new cells on strap columns near the markers: [llength $movers], moved: [llength $moved]"
  return $moved
}

proc on_columns {columns x1 x2} {
  foreach column $columns {
    if {$x2 > [lindex $column 0] && $x1 < [lindex $column 1]} {
      return 1
    }
  }
  return 0
}

proc marker_nets {report moved} {
  global kept
  set block [ord::get_db_block]
  set names [dict create]
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {srcs: (.*)} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name]} {
          dict set names $name 1
        }
      }
    }
  }
  close $file
  set boxes [marker_windows $report]
  set nets {}
  dict for {name _} $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $kept $name]} {
      lappend nets $net
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[lsearch -exact $moved $inst] >= 0 || [in_windows $boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"
            && ![dict exists $kept [$net getName]]} {
          lappend nets $net
        }
      }
    }
  }
  return [lsort -unique $nets]
}

set added [dict create]
set file [open $env(BUILD_DIR)/added_cells.txt]
foreach name [split [string trim [read $file]] "\n"] {
  dict set added $name 1
}
close $file
for {set round 1} {$violations && $round <= 3} {incr round} {
  set moved [clear_strap_columns [marker_windows $env(BUILD_DIR)/3_route_drc.rpt]]
  if {[llength $moved]} {
    check_placement -verbose
  }
  set nets [marker_nets $env(BUILD_DIR)/3_route_drc.rpt $moved]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "marker round $round: [llength $nets] nets routed again"
  global_route -congestion_report_file $env(BUILD_DIR)/3_route_congestion_$round.rpt -allow_congestion
  detailed_route -output_drc $env(BUILD_DIR)/3_route_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  puts "router violations: $violations"
}

check_antennas
write_db $env(BUILD_DIR)/3_route.odb
if {![design_is_routed -verbose]} {
  utl::error FLW 81 "nets left unrouted"
}
if {$violations} {
  utl::warn FLW 82 "$violations router violations, listed in 3_route_drc.rpt"
}
