# Placement stage

source flow/load.tcl
source flow/constraints.tcl

global_placement -incremental -timing_driven -density $place_density

# Port buffers
# Every data input meets a buffer at its pin before any logic. The clocks get
# their trees, and scan_en and test_mode their buffer trees below. Buffer and
# port net are kept from later repairs, which otherwise took the buffers of
# inst_id, rst_n and ring_rst_n out again and tied logic to the pins.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $port in {clk ring_clk scan_en test_mode}} continue
  set net [$bterm getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {!$bare} continue
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name port_buffer -net_name port_net
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] { [$iterm getInst] setDoNotTouch 1 }
  puts "buffer at $port"
}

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
check_constraints ${reports}_unconstrained.txt */SI

source flow/save.tcl
