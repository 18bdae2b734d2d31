# Libraries, the block's views and the design for a pair stage

source $::env(FLOW_SETTINGS)
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

set corners slow
if {[info exists ::env(STAGE_CORNERS)]} { set corners $::env(STAGE_CORNERS) }
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [set ${corner}_libs] [list [set block_${corner}_lib]]] { read_liberty -corner $corner $lib }
  }
} else {
  foreach lib [concat [set ${corners}_libs] [list [set block_${corners}_lib]]] { read_liberty $lib }
}

set design_input $::env(STAGE_INPUT)
if {[file extension $design_input] eq ".odb"} {
  read_db $design_input
} else {
  read_verilog $design_input
  link_design $::env(DESIGN_TOP)
}

read_sdc $::env(STAGE_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use
