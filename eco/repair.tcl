# ECO stage: setup and hold repair on the patched cones, one mode a run

# Only cells of the patch and of earlier repair rounds may be sized or
# removed, and buffers go only on nets that such a cell drives or loads.
# Start cells and the nets among them are dont_touch, so the release's
# placement and wiring stay as they are outside the patch.

set ::clock_tree_built 1
source flow/load.tcl
source flow/constraints.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set stage [file rootname $::env(STAGE_OUTPUT)]
set input_stage [file rootname $::env(STAGE_INPUT)]
read_spef $input_stage.spef
set mode [file rootname [file tail $::env(STAGE_SDC)]]
set test_value [expr {$mode eq "shift"}]

proc worst_slack {side} {
  with_output_to_variable text [list report_worst_slack -$side -digits 3]
  lindex $text end
}

proc limit_violations {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  regexp -all -line {VIOLATED} $text
}

# Cells of the patch so far
set eco_cells [dict create]
set file [open ${input_stage}_eco_cells.txt]
foreach name [split [string trim [read $file]] "\n"] { dict set eco_cells $name 1 }
close $file

set before [dict create]
set masters [dict create]
set locations [dict create]
set frozen_cells {}
set frozen_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set before $name 1
  dict set masters $name [[$inst getMaster] getName]
  dict set locations $name [$inst getLocation]
  if {[dict exists $eco_cells $name]} continue
  if {[[$inst getMaster] getType] ne "CORE" && ![[$inst getMaster] isBlock]} continue
  lappend frozen_cells $inst
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set touches_patch 0
  foreach iterm [$net getITerms] {
    if {[dict exists $eco_cells [[$iterm getInst] getName]]} { set touches_patch 1; break }
  }
  if {!$touches_patch} { lappend frozen_nets $net }
}
foreach inst $frozen_cells { $inst setDoNotTouch 1 }
foreach net $frozen_nets { $net setDoNotTouch 1 }
puts "$mode: [llength $frozen_cells] start cells and [llength $frozen_nets] nets held, [dict size $eco_cells] patch cells free"

set setup_before [worst_slack max]
set hold_before [worst_slack min]
set limits_before [limit_violations]
puts "$mode before: setup $setup_before, hold $hold_before, limit violations $limits_before"
# The copied cones were placed and routed untimed, so repair aims 40 ps
# above zero, which leaves the release's own worst path the worst
set setup_floor 40
set hold_only [expr {$mode eq "shift"}]

remove_fillers
global_route -start_incremental
if {$hold_only} {
  repair_timing -hold -hold_margin $eco_hold_margin
} else {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design
  set_case_analysis $test_value [get_ports {scan_en test_mode}]
  repair_timing -setup -setup_margin $setup_floor
  repair_timing -hold -hold_margin $eco_hold_margin
}

# New and resized cells move, start cells stay
foreach inst $frozen_cells { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $frozen_cells { $inst setPlacementStatus PLACED }

# Wires of the nets of added, resized and moved cells are made anew
set added {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $name
    dict set eco_cells $name 1
    lappend changed $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName] || [dict exists $eco_cells $name]} {
    lappend changed $inst
  }
}
set changed_nets [dict create]
foreach inst $changed {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $masters $name] eq [[$inst getMaster] getName] && \
      [dict get $locations $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed_nets [$net getName] $net }
  }
}
set rerouted [dict size $changed_nets]
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
lassign $detail_layers bottom_layer top_layer
detailed_route -output_drc ${stage}_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
filler_placement $fill_cells
check_placement
source flow/checks.tcl
check_supplies {}

foreach inst $frozen_cells { $inst setDoNotTouch 0 }
foreach net $frozen_nets { $net setDoNotTouch 0 }
puts "$mode: [llength $added] cells added by repair, $rerouted nets routed anew"
set cells_file [open ${stage}_eco_cells.txt w]
foreach name [lsort [dict keys $eco_cells]] { puts $cells_file $name }
close $cells_file

source flow/save.tcl
source flow/extract.tcl
puts "$mode after: setup [worst_slack max], hold [worst_slack min], limit violations [limit_violations]"
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > ${stage}_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end -digits 1 > ${stage}_hold.txt
