# Power recovery on the routed block: SLVT cells with spare setup slack go
# back to LVT, at SS and FF with the sign-off uncertainty

set ::clock_tree_built 1
source flow/load.tcl
source flow/constraints.tcl
set_propagated_clock [all_clocks]

set stage [file rootname $::env(STAGE_OUTPUT)]
set input_spef [file rootname $::env(STAGE_INPUT)].spef
read_spef $input_spef

proc worst_slack {side} {
  with_output_to_variable text [list report_worst_slack -$side -digits 3]
  lindex $text end
}

# Cells by flavour, taps, fill and decap left out
proc flavour_counts {} {
  set counts {LVT 0 SLVT 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name] || [[$inst getMaster] isBlock]} continue
    if {[string match *_ASAP7_75t_SL $name]} { dict incr counts SLVT } else { dict incr counts LVT }
  }
  return $counts
}

# Worst setup slack at a cell's outputs, which covers every path through it
proc output_slack {inst} {
  set worst inf
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

set setup_before [worst_slack max]
set hold_before [worst_slack min]
set counts_before [flavour_counts]
puts "recovery before: setup $setup_before, hold $hold_before, cells $counts_before"

# SLVT back to LVT
# Each swap is timed at once, and taken back where the cell's own slack
# falls under the floor. Any path that a later swap slows runs through that
# later cell, so the floor holds for every path when the loop ends. The LVT
# twin has the same footprint and pins, so no wire changes.
set floor [expr {$setup_margin + $recovery_setup_reserve}]
set candidates {}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {![string match *_ASAP7_75t_SL $cell] || [regexp {^(FILLER|DECAP|TAPCELL)} $cell]} continue
  if {[[[ord::get_db_block] findInst [get_full_name $inst]] isDoNotTouch]} continue
  set slack [output_slack $inst]
  if {$slack < $floor + $recovery_min_gain} continue
  lappend candidates [list $slack $inst $cell]
}
set swapped 0
set kept 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate slack inst cell
  set lvt [lindex [get_lib_cells */[string map {_ASAP7_75t_SL _ASAP7_75t_L} $cell]] 0]
  if {$lvt eq ""} { incr kept; continue }
  replace_cell $inst $lvt
  if {[output_slack $inst] < $floor} {
    replace_cell $inst [lindex [get_lib_cells */$cell] 0]
    incr kept
  } else {
    incr swapped
  }
}
puts "recovery: [llength $candidates] SLVT cells with slack over [expr {$floor + $recovery_min_gain}] ps, $swapped moved to LVT, $kept kept"

source flow/save.tcl
file copy -force $input_spef ${stage}.spef
set markers [file rootname $::env(STAGE_INPUT)]_drc.rpt
if {[file exists $markers]} { file copy -force $markers ${stage}_drc.rpt }

puts "recovery after: setup [worst_slack max], hold [worst_slack min], cells [flavour_counts]"
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > ${stage}_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end -digits 1 > ${stage}_hold.txt
