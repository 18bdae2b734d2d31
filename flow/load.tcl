# Libraries and design for a flow stage

source $::env(FLOW_SETTINGS)
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }

set design_input $::env(STAGE_INPUT)
if {[file extension $design_input] eq ".odb"} {
  read_db $design_input
} else {
  read_verilog $design_input
  link_design $::env(DESIGN_TOP)
}
