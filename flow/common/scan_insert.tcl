# Every plain rising-edge flop becomes the muxed-D scan flop of the same drive and Vt, with
# its shift enable on test_se. Reset synchronisers (DFFASRHQN) and clock gates keep their
# cells. The scan inputs stay open until the stitch after placement.

set block [ord::get_db_block]

set enable_port [$block findBTerm test_se]
set shift_enable [$enable_port getNet]
if {$shift_enable eq "NULL"} {
  set shift_enable [odb::dbNet_create $block test_se]
  $enable_port connect $shift_enable
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach inst $flops {
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $shift_enable
}
puts "scan insertion: [llength $flops] flops swapped to SDFH"
