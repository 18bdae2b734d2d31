# Floorplan stage

source flow/load.tcl
source flow/constraints.tcl

# Outline
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source $macro_script
source flow/pins.tcl

# Taps
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/pdn.tcl

source flow/checks.tcl
check_macros
check_supplies
check_constraints [file rootname $::env(STAGE_OUTPUT)]_unconstrained.txt

source flow/save.tcl
