# Timing view of the block at one corner, and its LEF abstract

set ::clock_tree_built 1
source flow/load.tcl
source flow/constraints.tcl
set_propagated_clock [all_clocks]

source flow/extract.tcl

set view $::env(STAGE_OUTPUT)
set name [file rootname [file tail $view]]
write_timing_model -library_name $name -cell_name $::env(DESIGN_TOP) $view

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
