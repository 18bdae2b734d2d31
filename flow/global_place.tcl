# Global placement stage

source flow/load.tcl
source flow/constraints.tcl

global_placement -timing_driven -density $place_density

source flow/save.tcl
