# Slice ECO of release 1.2: the patch of scripts/eco_patch.py on the final database of release 1.1, placed
# around the locked start cells, stitched into the scan chains and repaired

source flow/common/session.tcl
source flow/talc_slice/corners.tcl

read_corner_libraries
read_db $env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]


# start cells
# Fillers are taken out for the legaliser and put back where no new cell lands, under their own names.
set start_status [dict create]
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    continue
  }
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
set saved [open $env(BUILD_DIR)/start_fillers.txt w]
puts $saved [join $fillers "\n"]
close $saved
puts "start: [dict size $start_status] cells, [llength $fillers] fillers taken out"

# patch
set nets [dict create]
set old_nets {}
set new_cells {}
set new_registers {}
set leaf_nets {}

proc eco_net {name} {
  global block nets
  dict set nets $name [odb::dbNet_create $block $name]
}

proc eco_leaf {name kind args} {
  global block nets leaf_nets
  if {$kind eq "register"} {
    lassign $args register pin
    set inst [$block findInst $register]
    if {$inst eq "NULL"} {
      utl::error FLW 70 "leaf cell $register is not in the start database"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      [$inst findITerm $pin] connect $net
    }
    dict set nets $name $net
    lappend leaf_nets $net
  } else {
    utl::error FLW 69 "leaf $name: constants are not handled"
  }
}

proc eco_cell {name master} {
  global block db new_cells
  set cell [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$cell eq "NULL"} {
    utl::error FLW 72 "cannot create $name of $master"
  }
  lappend new_cells $cell
}

# New registers become the scan flop of the same drive and Vt, as scan insertion made the others
proc eco_register {name master} {
  global block db new_cells new_registers
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    utl::error FLW 73 "$name: no scan twin for $master"
  }
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  if {$flop eq "NULL"} {
    utl::error FLW 74 "cannot create $name"
  }
  lappend new_cells $flop
  lappend new_registers $flop
}

proc eco_pin {name pin net} {
  global block nets
  [[$block findInst $name] findITerm $pin] connect [dict get $nets $net]
}

proc eco_rewire {name pin net} {
  global block nets old_nets
  set iterm [[$block findInst $name] findITerm $pin]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $nets $net]
}

source $env(ECO_PATCH)
puts "patch: [llength $new_cells] cells added, of which [llength $new_registers] registers"

# dead gates
# Nets are handled by name, since removing one gate can remove a net that is still on the list.
set removed {}
proc remove_dead {name} {
  global block removed
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [[$iterm getInst] getName]
  }
  set inputs {}
  foreach driver [lsort -unique $drivers] {
    set inst [$block findInst $driver]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      utl::error FLW 75 "$driver drives only the dead net $name"
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [[$pin getNet] getName]
      }
    }
    lappend removed $driver
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead $input
    set survivor [$block findNet $input]
    if {$survivor ne "NULL" && [$survivor getWire] ne "NULL"} {
      odb::dbWire_destroy [$survivor getWire]
    }
  }
}
foreach name [lsort -unique [lmap net $old_nets {$net getName}]] {
  remove_dead $name
}
set report [open $env(BUILD_DIR)/removed_cells.txt w]
puts $report [join [lsort $removed] "\n"]
close $report
puts "dead gates removed: [llength $removed]"

# Taps
# A start net that feeds the patch drives one new buffer beside its driver, and the buffer drives the new
# loads. The start net then gains one short load, and what the patch hangs on it can be repaired without
# touching a start net.
set taps 0
proc tap {net loads location} {
  global block db new_cells taps
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco_tap_$taps]
  set output [odb::dbNet_create $block eco_tap_net_$taps]
  incr taps
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  lassign $location x y
  $buffer setLocation $x $y
  lappend new_cells $buffer
  return $output
}
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  lassign [$bterm getFirstPinLocation] found x y
  return [list $x $y]
}
set new_names [dict create]
foreach cell $new_cells {
  dict set new_names [$cell getName] 1
}
foreach net [lsort -unique $leaf_nets] {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $new_names [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads]} {
    tap $net $loads [driver_location $net]
  }
}
puts "taps on start nets: $taps"

# Port paths
# Cells and nets on a path to or from a slice pin stay as they are, so that the boundary arcs of the
# views do not move: the flops that they reach are port registers, which no new sink may share a
# clock leaf with, and their nets are kept from repair.
set port_nets [dict create]
set port_registers [dict create]
proc walk {net forward} {
  global port_nets port_registers
  if {[dict exists $port_nets [$net getName]]} {
    return
  }
  dict set port_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {$forward ? ![$iterm isInputSignal] : [$iterm isInputSignal]} {
      continue
    }
    if {[$master isSequential] || [$master isBlock]} {
      dict set port_registers [$inst getName] 1
      continue
    }
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} {
        continue
      }
      if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
        walk $other_net $forward
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match test_* [$bterm getName]]} {
    continue
  }
  walk $net [expr {[$bterm getIoType] eq "INPUT"}]
}
puts "port paths: [dict size $port_nets] nets, [dict size $port_registers] port registers"
set report [open $env(BUILD_DIR)/port_nets.txt w]
puts $report [join [lsort [dict keys $port_nets]] "\n"]
close $report

# placement
# Each new cell starts at the mean of the cells that it connects to, over a few passes, so that the
# cones start beside the output controllers and the read path. Wide nets pull nothing.
set placed [dict create]
foreach cell $new_cells {
  dict set placed [$cell getName] [string match eco_tap_* [$cell getName]]
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach cell $new_cells {
    if {[string match eco_tap_* [$cell getName]]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq $cell} {
          continue
        }
        set name [$inst getName]
        if {[dict exists $placed $name] && ![dict get $placed $name]} {
          continue
        }
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      $cell setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      dict set placed [$cell getName] 1
    }
  }
}

# Taps near their loads
# A tap beside its start net's driver would run a second wire beside the start net's own into the output
# controllers, so each tap starts at its start net's pin nearest to the mean of its loads. The global
# placement below then places the taps with the other new cells.
set moved_taps 0
foreach cell $new_cells {
  if {![string match eco_tap_* [$cell getName]]} {
    continue
  }
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm Y] getNet]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $cell} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {!$count} {
    continue
  }
  set mean_x [expr {$sum_x / $count}]
  set mean_y [expr {$sum_y / $count}]
  set best {}
  foreach iterm [$input getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $cell || ![dict exists $start_status [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $x $y]
    }
  }
  if {$best ne {}} {
    $cell setLocation [lindex $best 1] [lindex $best 2]
    incr moved_taps
  }
}
puts "taps moved to the start pin nearest their loads: $moved_taps"

set unplaced 0
foreach cell $new_cells {
  if {![dict get $placed [$cell getName]]} {
    incr unplaced
  }
  $cell setPlacementStatus PLACED
}
if {$unplaced} {
  utl::error FLW 76 "$unplaced new cells have no placed neighbour"
}

foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
# Global placement of the new cells around the locked start, driven by wire length and routability
# The means alone piled the cones into the output controllers, where detailed routing then stalled at about
# 1,000 markers; spreading them by bins after that lengthened their wires and overflowed global routing.
# With the placer the patch's wires were 13,000 um shorter, and detailed routing fell to 2 markers
# (record release_1_2_eco_2).
global_placement -routability_driven -density 0.65 -skip_io
detailed_placement -max_displacement {60 30}
check_placement -verbose

# clock leaves
# A new flop takes the nearest leaf of the tree whose sinks are all plain registers inside the slice,
# at most six new sinks a leaf, so that no port register's clock moves.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set eligible 1
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || ![[$inst getMaster] isSequential]
        || [dict exists $port_registers [$inst getName]]} {
      set eligible 0
      break
    }
    lappend sinks $inst
  }
  if {$eligible && [llength $sinks]} {
    lappend leaves [list $net $sinks]
  }
}
puts "clock leaves without port registers: [llength $leaves]"
set taken [dict create]
foreach flop $new_registers {
  lassign [$flop getLocation] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net sinks
    if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= 6} {
      continue
    }
    foreach sink $sinks {
      lassign [$sink getLocation] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 77 "no clock leaf left for [$flop getName]"
  }
  [$flop findITerm CLK] connect $best
  dict incr taken [$best getName]
  puts [format "clock: %s on %s, %.1f um from its nearest sink" [$flop getName] [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

# scan
# Each output's new flops form one segment, ordered along x, spliced into the chain in front of the
# chain flop nearest to the segment's first flop. The shift enable is that flop's.
proc nearest_flop {x y excluded} {
  global block
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $excluded [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set excluded [dict create]
foreach flop $new_registers {
  dict set excluded [$flop getName] 1
}
set segments [dict create]
foreach flop $new_registers {
  regexp {^gen_output\\\[(\d)\\\]} [$flop getName] -> output
  dict lappend segments $output $flop
}
set chains [open $env(ECO_START_CHAINS)]
set chain_report [split [string trimright [read $chains] "\n"] "\n"]
close $chains
dict for {output flops} $segments {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend keyed [list $x $y $flop]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
  lassign [[lindex $ordered 0] getLocation] x y
  set next [nearest_flop $x $y $excluded]
  set scan_in [[$next findITerm SI] getNet]
  set enable [[$next findITerm SE] getNet]
  set first [lindex $ordered 0]
  [$first findITerm SI] connect $scan_in
  set scan_in [tap $scan_in [list [$first findITerm SI]] [$first getLocation]]
  [lindex $new_cells end] setPlacementStatus PLACED
  foreach flop $ordered {
    if {$flop ne $first} {
      [$flop findITerm SI] connect $scan_in
    }
    [$flop findITerm SE] connect $enable
    set scan_in [[$flop findITerm QN] getNet]
  }
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $scan_in

  set line [lsearch -exact $chain_report "  [$next getName]"]
  if {$line < 0} {
    utl::error FLW 78 "[$next getName] is in no chain of the start's report"
  }
  set chain_report [linsert $chain_report $line {*}[lmap flop $ordered {string cat "  " [$flop getName]}]]
  puts "scan: output $output's [llength $ordered] flops in front of [$next getName]"
}
set lengths {}
set chain -1
set report_lines {}
foreach line $chain_report {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) \d+$} $line -> chain scan_in scan_out clock]} {
    lappend report_lines [list chain $chain $scan_in $scan_out $clock]
    dict set lengths $chain 0
  } elseif {[string match "  *" $line]} {
    lappend report_lines $line
    dict incr lengths $chain
  } else {
    lappend report_lines $line
  }
}
set chains [open $env(BUILD_DIR)/scan_chains.rpt w]
foreach line $report_lines {
  if {[lindex $line 0] eq "chain" && [llength $line] == 5} {
    lassign $line word chain scan_in scan_out clock
    set length [dict get $lengths $chain]
    if {$length > 700} {
      utl::error FLW 79 "chain $chain holds $length flops, more than 700"
    }
    puts $chains "chain $chain $scan_in $scan_out $clock $length"
  } else {
    puts $chains $line
  }
}
close $chains

# repair
# Start cells and start nets are kept from the resizer, so only new cells change and new buffers go in on
# new nets alone. The resizer stops on a start net with a kept load (RSZ-3006). Timing comes from placement
# estimates, under which routed paths would show misses that are not there. The margins are the slice flow's
# at global route.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc_strict flow/talc_slice/func.sdc
source flow/talc_slice/margins.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_placement_rc

foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [dict exists $start_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
puts "nets kept from repair: [llength $kept_nets]"

estimate_parasitics -placement
report_corners
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 15 -verbose
repair_design -slew_margin 20 -cap_margin 10
detailed_placement -max_displacement {60 30}
check_placement -verbose
estimate_parasitics -placement
report_corners
report_checks -path_delay max -scenes ss -digits 1 -fields {fanout cap slew}
report_checks -path_delay min -scenes ff -digits 1

# Nets of new and repair cells lose their wires, to be routed again; the rest keep theirs
set added 0
set touched 0
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    continue
  }
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "cells added with repair: $added, nets ripped up: $touched"

# start cells back to their own status
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
    $inst setDoNotTouch 0
  }
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    lappend added [$inst getName]
  }
}
set report [open $env(BUILD_DIR)/added_cells.txt w]
puts $report [join [lsort $added] "\n"]
close $report
write_db $env(BUILD_DIR)/2_patch.odb
