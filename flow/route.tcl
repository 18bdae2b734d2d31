# Routing stage

set ::clock_tree_built 1
source flow/load.tcl
source flow/constraints.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layers $clock_wire_layers

set stage [file rootname $::env(STAGE_OUTPUT)]

# Global route
# Any overflow stops the stage, since global_route fails without -allow_congestion.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file ${stage}_congestion.rpt -verbose

# Repair on global routes
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file ${stage}_congestion_repair.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > ${stage}_global_paths.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db ${stage}_global.odb
write_def ${stage}_global.def

# A floorplan trial ends here, with its guides for the congestion map
if {[info exists ::env(TRIAL_GUIDES)]} {
  write_guides $::env(TRIAL_GUIDES)
  exit
}

# Fill every row before detailed routing, so that the router sees the decap metal
filler_placement $fill_cells
check_placement

# Detailed route
lassign $detail_layers bottom_layer top_layer
detailed_route -output_drc ${stage}_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Checks
check_antennas -report_file ${stage}_antenna.txt
check_placement
source flow/checks.tcl
check_supplies {}

# Extraction drops the router's patches, so the database is written first.
source flow/save.tcl

source flow/extract.tcl
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > ${stage}_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end -digits 1 > ${stage}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${stage}_limits.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1
report_design_area
check_constraints ${stage}_unconstrained.txt
