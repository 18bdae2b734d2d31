# Vt and sizing plan of the 1.2 GHz grade, on the routed block with its
# extracted wires, in functional mode before the scan-shift ECO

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

set setup_before [worst_slack max]
set counts_before [flavour_counts]
puts "vt plan before: setup $setup_before, hold [worst_slack min], cells $counts_before"
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > ${stage}_before_paths.txt

if {$setup_before < $vt_plan_setup_margin} {
  # The cones under the margin are resized and rebuffered, with SLVT among
  # the cells that repair may choose; then the changed nets are routed.
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $vt_plan_setup_margin
  detailed_placement
  global_route -end_incremental
  lassign $detail_layers bottom_layer top_layer
  detailed_route -output_drc ${stage}_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  filler_placement $fill_cells
  check_placement
  source flow/checks.tcl
  check_supplies {}
  source flow/save.tcl
  source flow/extract.tcl
} else {
  puts "vt plan: setup slack is over the margin of $vt_plan_setup_margin ps, no cone to resize"
  source flow/save.tcl
  file copy -force $input_spef ${stage}.spef
  set markers [file rootname $::env(STAGE_INPUT)]_drc.rpt
  if {[file exists $markers]} { file copy -force $markers ${stage}_drc.rpt }
}

set counts_after [flavour_counts]
set total [expr {[dict get $counts_after LVT] + [dict get $counts_after SLVT]}]
puts [format "vt plan after: setup %s, hold %s, cells %s, SLVT %.2f%%" [worst_slack max] [worst_slack min] \
  $counts_after [expr {100.0 * [dict get $counts_after SLVT] / $total}]]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > ${stage}_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end -digits 1 > ${stage}_hold.txt
