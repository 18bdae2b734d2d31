# SLVT share of the placed standard cells, against the 32% allowance

source $::env(FLOW_SETTINGS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)

set limit 32.0
set counts [dict create LVT 0 SLVT 0 other 0]
set physical 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    continue
  }
  switch -glob -- $name {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L { dict incr counts LVT }
    default { dict incr counts other }
  }
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "VT SHARE FAIL: no placed standard cells in $::env(CHECK_DEF)"
  exit 1
}
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
puts [format "cells %d: LVT %d, SLVT %d, other %d (%d taps, fill and decap cells not counted)" \
  $total [dict get $counts LVT] [dict get $counts SLVT] [dict get $counts other] $physical]
if {[dict get $counts other]} {
  puts "VT SHARE FAIL: [dict get $counts other] cells of no known flavour"
  exit 1
}
if {$share > $limit} {
  puts [format "VT SHARE FAIL: SLVT %.2f%% of cells, above %.0f%%" $share $limit]
  exit 1
}
puts [format "VT SHARE PASS: SLVT %.2f%% of cells, limit %.0f%%" $share $limit]
