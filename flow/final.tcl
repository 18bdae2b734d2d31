# Final stage

set ::clock_tree_built 1
source flow/load.tcl
source flow/constraints.tcl
set_propagated_clock [all_clocks]
source scripts/clock_report.tcl

set build [file dirname $::env(STAGE_OUTPUT)]
set stage [file rootname $::env(STAGE_OUTPUT)]

# Layout, and a netlist without fill, decap and taps
write_def $build/final.def
write_db $::env(STAGE_OUTPUT)
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical_cells [$master getName] }
  }
}
write_verilog -remove_cells $physical_cells $build/final.v

source flow/extract.tcl
report_clock_insertion ${stage}_clock.txt
if {[llength $clock_faults]} { error [join $clock_faults "\n"] }
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > ${stage}_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end -digits 1 > ${stage}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${stage}_limits.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1
report_design_area
