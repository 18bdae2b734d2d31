# ECO stage on extracted wires, one mode a run

set ::clock_tree_built 1
source flow/load.tcl
source flow/constraints.tcl
set_propagated_clock [all_clocks]

# The input's own extraction, since extracting here would drop the router's
# patches from the database that this stage writes.
set stage [file rootname $::env(STAGE_OUTPUT)]
set input_spef [file rootname $::env(STAGE_INPUT)].spef
read_spef $input_spef
set mode [file rootname [file tail $::env(STAGE_SDC)]]
set test_value [expr {$mode eq "shift"}]

# Worst slack on one side, from the report
proc worst_slack {side} {
  with_output_to_variable text [list report_worst_slack -$side -digits 3]
  lindex $text end
}

proc limit_violations {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  regexp -all -line {VIOLATED} $text
}

# Nets at the markers that the router left
set block [ord::get_db_block]
set marked_nets {}
set markers [file rootname $::env(STAGE_INPUT)]_drc.rpt
if {[file exists $markers]} {
  set file [open $markers]
  foreach name [regexp -all -inline {net:(\S+)} [read $file]] {
    if {[string match net:* $name]} continue
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $marked_nets} { lappend marked_nets $net }
  }
  close $file
}

set setup_before [worst_slack max]
set hold_before [worst_slack min]
set limits_before [limit_violations]
puts "$mode before: setup $setup_before, hold $hold_before, limit violations $limits_before, nets at router markers [llength $marked_nets]"
# The 1.2 GHz grade repairs setup under a margin, and its shift pass after
# the functional ECO (stage 7_eco_shift_hold) repairs hold alone.
set setup_floor 0
if {[info exists eco_setup_margin]} { set setup_floor $eco_setup_margin }
set hold_only [string match *_hold [file tail $stage]]
if {$hold_only} {
  set timing_faults [expr {$hold_before < $eco_hold_margin}]
} else {
  set timing_faults [expr {$setup_before < $setup_floor || $hold_before < $eco_hold_margin || $limits_before > 0}]
}

if {$timing_faults || [llength $marked_nets]} {
  # One round: take the fill out, repair on extracted wires, place the new
  # cells, route the changed nets and those at markers anew, and fill again.
  remove_fillers
  global_route -start_incremental
  if {$timing_faults && $hold_only} {
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement
  } elseif {$timing_faults} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design
    set_case_analysis $test_value [get_ports {scan_en test_mode}]
    if {$setup_before < $setup_floor} { repair_timing -setup -setup_margin $setup_floor }
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement
  }
  foreach net $marked_nets {
    puts "routing [$net getName] anew"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  lassign $detail_layers bottom_layer top_layer
  detailed_route -output_drc ${stage}_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  filler_placement $fill_cells
  check_placement
  source flow/checks.tcl
  check_supplies {}
  source flow/save.tcl
  source flow/extract.tcl
  puts "$mode after: setup [worst_slack max], hold [worst_slack min], limit violations [limit_violations]"
} else {
  puts "$mode: nothing to mend"
  source flow/save.tcl
  file copy -force $input_spef ${stage}.spef
  if {[file exists $markers]} { file copy -force $markers ${stage}_drc.rpt }
}

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > ${stage}_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end -digits 1 > ${stage}_hold.txt
