# Constraints of one mode and corner for the hand-off, written from the
# routed netlist and that corner's parasitics

source $::env(FLOW_SETTINGS)
set corner $::env(STAGE_CORNERS)
foreach lib [concat [set ${corner}_libs] $macro_libs] { read_liberty $lib }
read_verilog $::env(STAGE_INPUT)
link_design $::env(DESIGN_TOP)

# The SPEF goes first and one corner stands alone, as sign-off reads them, so
# that the port budgets count from the register that the project's
# constraints pick on the extracted tree at this corner.
read_spef $::env(STAGE_SPEF)

set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(STAGE_OUTPUT)
