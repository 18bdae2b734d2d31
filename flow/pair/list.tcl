# Prints one list of the pair's settings for make (STAGE_LIST names it)
if {[info exists ::env(FLOW_SETTINGS)]} { source $::env(FLOW_SETTINGS) } else { source [file join [file dirname [info script]] settings.tcl] }
switch $::env(STAGE_LIST) {
  lefs { puts [concat $tech_lef $cell_lefs $macro_lefs] }
  default { puts [set $::env(STAGE_LIST)] }
}
