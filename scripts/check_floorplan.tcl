# Slice floorplan and scan targets on a placed database: DATABASE=FILE.odb openroad -no_init -exit scripts/check_floorplan.tcl

read_db $env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set misses 0

proc result {name value target pass} {
  global misses
  puts [format "%-28s %-16s %-22s %s" $name $value $target [expr {$pass ? "pass" : "MISS"}]]
  if {!$pass} {
    incr misses
  }
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

set core [$block getCoreArea]
set die [$block getDieArea]

# utilization
# Standard cells without fill, taps and decap, and macros by their LEF footprint
set cell_area 0
set macro_area 0
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend memories $inst
  } elseif {![$master isFiller] && ![regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "core %.2f x %.2f um, cells %.0f um2, macros %.0f um2" [microns [$core dx]] [microns [$core dy]] $cell_area $macro_area]
result utilization [format %.1f%% $utilization] "52 +/- 2%" [expr {abs($utilization - 52.0) <= 2.0}]

# memories
# Memory m is bank m % 2 of slot m / 2. Bank 0 is mirrored, each pair faces a 15.5 um channel,
# and a 5 um routing corridor runs between the row and the north edge.
result memories [llength $memories] 8 [expr {[llength $memories] == 8}]
set left_edge {}
set right_edge {}
foreach inst $memories {
  if {![regexp {u_memory(\d+)} [$inst getName] -> memory]} {
    result "memory [$inst getName]" unknown "u_memory0 to 7" 0
    continue
  }
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  set wanted [expr {$memory % 2 ? "R0" : "MY"}]
  result "u_memory$memory orientation" $orientation $wanted [expr {$orientation eq $wanted}]
  set corridor [microns [expr {[$core yMax] - [$box yMax]}]]
  result "u_memory$memory north corridor" [format "%.2f um" $corridor] "5 um" [expr {abs($corridor - 5.0) < 0.1}]
  dict set left_edge $memory [microns [$box xMin]]
  dict set right_edge $memory [microns [$box xMax]]
}
if {[dict exists $left_edge 0]} {
  set escape [expr {[dict get $left_edge 0] - [microns [$core xMin]]}]
  result "pin escape channel" [format "%.2f um" $escape] "12 um" [expr {abs($escape - 12.0) < 0.1}]
}
for {set slot 0} {$slot < 4} {incr slot} {
  set west [expr {2 * $slot}]
  set east [expr {$west + 1}]
  if {[dict exists $right_edge $west] && [dict exists $left_edge $east]} {
    set channel [expr {[dict get $left_edge $east] - [dict get $right_edge $west]}]
    result "slot $slot channel" [format "%.2f um" $channel] "15.5 um" [expr {abs($channel - 15.5) < 0.1}]
  }
}

# pins
# Every signal pin is on M4 at the west edge of the die.
set off_edge 0
set off_layer 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M4"} {
        incr off_layer
      }
      if {[$box xMin] != [$die xMin]} {
        incr off_edge
      }
    }
  }
}
result "signal pins" $signal_pins 485 [expr {$signal_pins == 485}]
result "pins off the west edge" $off_edge 0 [expr {$off_edge == 0}]
result "pins off M4" $off_layer 0 [expr {$off_layer == 0}]

# routing layers
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
result "top signal layer" $top_layer M5 [expr {$top_layer eq "M5"}]

# scan chains
# Each chain is traced from test_si[i] through SI and QN to test_so[i]. Repair may have put
# buffers on the way, so the trace passes through them.
proc next_stop {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match "test_so*" [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return {none {}}
}

set chained 0
for {set chain 0} {[$block findBTerm "test_si\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "test_si\[$chain\]"] getNet]
  set length 0
  set ends_at ""
  while {$length <= 5000} {
    lassign [next_stop $net] kind found
    if {$kind ne "flop"} {
      set ends_at $found
      break
    }
    incr length
    set net [[$found findITerm QN] getNet]
  }
  incr chained $length
  result "chain $chain" "$length to $ends_at" "700 at most" [expr {$length > 0 && $length <= 700 && $ends_at eq "test_so\[$chain\]"}]
}
result "chains" $chain 10 [expr {$chain == 10}]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
result "scan flops in chains" "$chained of $scan_flops" all [expr {$chained == $scan_flops}]

if {$misses} {
  utl::error FLW 40 "$misses floorplan or scan targets missed"
}
puts "floorplan and scan targets met"
