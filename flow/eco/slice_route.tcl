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
# The router's last few markers can sit for many iterations between the supply vias, so it stops after 15,
# and each round after that routes again the nets of the markers and the signal nets of every cell within
# 3 um of them.
detailed_route -output_drc $env(BUILD_DIR)/3_route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 15 -verbose 1
set violations [detailed_route_num_drvs]
puts "router violations: $violations"

proc marker_nets {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set names [dict create]
  set boxes {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {srcs: (.*)} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name]} {
          dict set names $name 1
        }
      }
    } elseif {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [list [expr {round(($x1 - 3) * $dbu)}] [expr {round(($y1 - 3) * $dbu)}] \
        [expr {round(($x2 + 3) * $dbu)}] [expr {round(($y2 + 3) * $dbu)}]]
    }
  }
  close $file
  set nets {}
  dict for {name _} $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach window $boxes {
      lassign $window x1 y1 x2 y2
      if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
            lappend nets $net
          }
        }
        break
      }
    }
  }
  return [lsort -unique $nets]
}

for {set round 1} {$violations && $round <= 3} {incr round} {
  set nets [marker_nets $env(BUILD_DIR)/3_route_drc.rpt]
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
