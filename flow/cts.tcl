# Clock tree stage

source flow/load.tcl
source flow/constraints.tcl
source scripts/clock_report.tcl

set block [ord::get_db_block]
set reports [file rootname $::env(STAGE_OUTPUT)]

set_wire_rc -clock -layers $clock_wire_layers

# Memory clock pins
# The tree builder gives the memories a macro tree of their own, which clocks
# them well ahead of the registers. Their clock pins are taken off the clock
# nets here and joined to the register tree once it stands.
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} continue
    set port [[lindex [$net getBTerms] 0] getName]
    if {$port ni {clk ring_clk}} continue
    lappend memory_clock_pins [list $iterm $port]
    $iterm disconnect
  }
}
puts "memory clock pins taken off the tree: [llength $memory_clock_pins]"

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
report_cts -out_file ${reports}_cts.txt

# Clock port behind a net, through buffers only
proc buffered_from {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set source [$driver getInst]
    if {![string match BUF* [[$source getMaster] getName]]} { return "" }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

# Leaf nets of each tree, at the flops they drive
set leaves {clk {} ring_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set port [buffered_from $net]
  if {$port eq ""} continue
  lassign [$inst getLocation] x y
  dict lappend leaves $port [list $net $x $y]
}

# Each memory gets a buffer of its own, fed from the net ahead of the
# nearest leaf buffer, so that it sees the edge when that leaf's flops do.
# Its clock pins take 25 fF each, more than a leaf can carry besides its flops.
set pins_by_memory [dict create]
foreach entry $memory_clock_pins {
  lassign $entry iterm port
  dict lappend pins_by_memory [[$iterm getInst] getName] $entry
}
set buffer_master [[ord::get_db] findMaster $memory_clock_buffer]
dict for {memory entries} $pins_by_memory {
  lassign [lindex $entries 0] iterm port
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance inf
  foreach leaf [dict get $leaves $port] {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no leaf of $port for $memory" }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]

  set name [string map {\\ "" . _ \[ _ \] _} $memory]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_$name]
  set memory_net [odb::dbNet_create $block clknet_memory_$name]
  $memory_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $memory_net
  foreach entry $entries { [lindex $entry 0] connect $memory_net }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s clocked from %s beside %s, %.1f um away" $memory [$feed getName] [$leaf_buffer getName] \
    [ord::dbu_to_microns $best_distance]]
}
global_connect
detailed_placement

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
estimate_parasitics -placement
report_clock_insertion ${reports}_clock_tree.txt

source flow/scan_stitch.tcl

# scan_en and test_mode are lifted from case analysis so that their buffer
# trees are repaired along with the rest.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Timing and area
estimate_parasitics -placement
report_clock_insertion ${reports}_clock.txt
if {[llength $clock_faults]} { error [join $clock_faults "\n"] }
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > ${reports}_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end -digits 1 > ${reports}_hold.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1
report_design_area

source flow/checks.tcl
check_macros
check_supplies {}
check_constraints ${reports}_unconstrained.txt

source flow/save.tcl
