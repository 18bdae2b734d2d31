# Placement stage: scan stitch, incremental placement, repair and legalization

source flow/load.tcl
source flow/scan_stitch.tcl
source flow/constraints.tcl

global_placement -incremental -timing_driven -density $place_density

# scan_en reaches every scan flop, and with test_mode every clock gate. Case
# analysis hides both from repair, so it is lifted while their trees are built.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

detailed_placement
check_placement

# Timing and area
set reports [file rootname $::env(STAGE_OUTPUT)]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > ${reports}_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end -digits 1 > ${reports}_hold.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_wns -digits 1
report_tns -digits 1
report_design_area

source flow/checks.tcl
check_macros
check_supplies {}
check_constraints ${reports}_unconstrained.txt

source flow/save.tcl
