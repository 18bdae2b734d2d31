# Constraints of one mode for the hand-off, written from the routed block

source flow/load.tcl

# Each corner's SPEF is read before the constraints, so that the port budgets
# count from a register at the extracted mean clock arrival. Read before the
# SPEF, as the views are, they took a register 1.3 ps off the mean at SS.
foreach {corner spef} $::env(STAGE_SPEFS) { read_spef -corner $corner $spef }

set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(STAGE_OUTPUT)
