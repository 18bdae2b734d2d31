# Libraries and design for a flow stage

source $::env(FLOW_SETTINGS)
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

# Stages up to placement time the slow corner alone. The memories have one
# view, which serves every corner.
set corners slow
if {[info exists ::env(STAGE_CORNERS)]} { set corners $::env(STAGE_CORNERS) }
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [set ${corner}_libs] $macro_libs] { read_liberty -corner $corner $lib }
  }
} else {
  foreach lib [concat [set ${corners}_libs] $macro_libs] { read_liberty $lib }
}

set design_input $::env(STAGE_INPUT)
if {[file extension $design_input] eq ".odb"} {
  read_db $design_input
} else {
  read_verilog $design_input
  link_design $::env(DESIGN_TOP)
}
