# Slice routing repair: nets at the router's last markers are routed again with M3 and M5 kept off the memories' sides

source flow/common/session.tcl

set input $env(BUILD_DIR)/$env(REPAIR_INPUT)
set output $env(BUILD_DIR)/$env(REPAIR_OUTPUT)
read_db $input.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set_routing_layers -signal M2-M5 -clock M4-M5

# Markers
set report [open ${input}_drc.rpt]
set markers [regexp -all -inline -lineanchor {^violation type:.*?(?=^violation type:|\Z)} [read $report]]
close $report
set marker_nets {}
set marker_edges {}
foreach marker $markers {
  foreach {all name} [regexp -all -inline {net:(\S+)} $marker] {
    if {$name ni $marker_nets} {
      lappend marker_nets $name
    }
  }
  if {![regexp {bbox = \(([-0-9.]+), [-0-9.]+\) - \(([-0-9.]+), [-0-9.]+\)} $marker all x0 x1]} {
    continue
  }
  foreach {all name} [regexp -all -inline {inst:(\S+)} $marker] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    set x [ord::microns_to_dbu [expr {($x0 + $x1) / 2.0}]]
    set side [expr {abs($x - [$box xMin]) <= abs($x - [$box xMax]) ? "west" : "east"}]
    if {[list $name $side] ni $marker_edges} {
      lappend marker_edges [list $name $side]
    }
  }
}
puts "router markers: [llength $markers], nets at them: [llength $marker_nets]"
if {![llength $markers]} {
  file copy -force ${input}_drc.rpt ${output}_drc.rpt
  write_db $output.odb
  exit
}
if {![llength $marker_nets]} {
  utl::error FLW 61 "markers in ${input}_drc.rpt name no net"
}

# Keep-outs along the memory sides at markers
# The memory's M4 obstruction is wide metal, which wants 72 nm of space, but the router lands M3 and M5 vias
# closer than that to the memory's side, or runs M5 just inside the memory and crosses the obstruction on M4
# to reach a pin. Rerouting the marker's net alone only moved the marker along the side in each routing ECO
# (make signoff 16). So along each memory side with a marker, M3 and M5 are kept out of a strip of 96 nm
# beside it and M5 out of the memory's outer 1 um, for this route only. M4 stays free, since the pins are
# reached on it.
set strip [ord::microns_to_dbu 0.096]
set inside [ord::microns_to_dbu 1.0]
set clearance [ord::microns_to_dbu 0.036]
set keep_outs {}
set zones {}
foreach edge $marker_edges {
  lassign $edge name side
  set box [[$block findInst $name] getBBox]
  foreach layer {M3 M5} depth [list 0 $inside] {
    set routing [$tech findLayer $layer]
    if {$side eq "west"} {
      set keep_x0 [expr {[$box xMin] - $strip}]
      set keep_x1 [expr {[$box xMin] + $depth}]
    } else {
      set keep_x0 [expr {[$box xMax] - $depth}]
      set keep_x1 [expr {[$box xMax] + $strip}]
    }
    lappend keep_outs [odb::dbObstruction_create $block $routing $keep_x0 [$box yMin] $keep_x1 [$box yMax]]
    lappend zones [list $layer [expr {$keep_x0 - $clearance}] [expr {$keep_x1 + $clearance}] \
      [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
  }
  puts "marker: M3 and M5 kept out along the $side side of $name"
}

# Nets on M3 or M5 in the keep-outs
# Their wires would break the keep-outs, so they are routed again too. Both layers run upright, so a point of
# the wire on either of them inside a zone, or a segment between two such points that crosses one, is enough.
proc in_zone {zones layer x y0 y1} {
  foreach zone $zones {
    lassign $zone zone_layer x0 x1 zone_y0 zone_y1
    if {$layer eq $zone_layer && $x >= $x0 && $x <= $x1 && $y1 >= $zone_y0 && $y0 <= $zone_y1} {
      return 1
    }
  }
  return 0
}

set beside {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set last {}
  set hit 0
  while {!$hit} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set last {}
      continue
    }
    if {$op == $odb::dbWireDecoder_TECH_VIA} {
      set name [[$decoder getTechVia] getName]
      if {$last ne ""} {
        lassign $last x y
        if {[string match VIA34* $name]} {
          set hit [in_zone $zones M3 $x $y $y]
        } elseif {[string match VIA45* $name]} {
          set hit [in_zone $zones M5 $x $y $y]
        }
      }
      continue
    }
    if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} {
      continue
    }
    lassign [$decoder getPoint] x y
    set layer [[$decoder getLayer] getName]
    if {$layer in {M3 M5}} {
      if {$last ne "" && [lindex $last 0] == $x} {
        set y0 [expr {min([lindex $last 1], $y)}]
        set y1 [expr {max([lindex $last 1], $y)}]
      } else {
        set y0 $y
        set y1 $y
      }
      set hit [in_zone $zones $layer $x $y0 $y1]
    }
    set last [list $x $y]
  }
  if {$hit} {
    lappend beside [$net getName]
  }
}
puts "nets on M3 or M5 in the keep-outs: [llength $beside]"

# Rip up
global_route -start_incremental
foreach name [lsort -unique [concat $marker_nets $beside]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 62 "$name from ${input}_drc.rpt is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {$name in $marker_nets} {
    puts "marker: $name ripped up"
  }
}

# Route
global_route -end_incremental -congestion_report_file ${output}_congestion.rpt
detailed_route -output_drc ${output}_drc.rpt -verbose 1
foreach keep_out $keep_outs {
  odb::dbObstruction_destroy $keep_out
}
set violations [detailed_route_num_drvs]
puts "router violations: $violations"
if {![design_is_routed]} {
  utl::error FLW 63 "nets left unrouted"
}
write_db $output.odb
if {$violations} {
  utl::warn FLW 64 "$violations router violations, listed in ${output}_drc.rpt"
}
