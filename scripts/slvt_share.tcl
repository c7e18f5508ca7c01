# Share of SLVT cells in a database, against the specification's 32%: DATABASE=FILE.odb (or FILE.def)

set limit 32.0
set database $env(DATABASE)
if {![file exists $database]} {
  puts "slvt_share: $database is missing"
  exit 1
}

# A DEF needs the kit's technology and cell LEFs first
if {[file extension $database] eq ".def"} {
  set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_def $database
} else {
  read_db $database
}

# Cells by flavour
# Macros, taps, fill and decap carry no logic and are left out of the count
set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [regexp {^(TAPCELL|DECAP|FILLER)} $name]} {
    continue
  }
  switch -regexp -- $name {
    {_ASAP7_75t_L$} { dict incr counts LVT }
    {_ASAP7_75t_R$} { dict incr counts RVT }
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    default { dict incr counts other }
  }
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "slvt_share: no standard cells in $database"
  exit 1
}
dict for {flavour count} $counts {
  puts [format "%-5s %7d  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
puts [format "SLVT share %.1f%% of %d cells, limit %.0f%%" $share $total $limit]
if {$share > $limit} {
  puts "SLVT SHARE FAIL"
  exit 1
}
puts "SLVT SHARE PASS"
