# Pastelle-SA layout settings

source [file join [file dirname [info script]] platform.tcl]

# Floorplan
# The core is sized at 54% utilization with a width of half its height, on a
# grid of 8 sites by 8 rows so that rows, M4 tracks and macro pins line up.
set start_utilization 0.54
set core_grid_x 0.432
set core_grid_y 2.16
set core_margin 1.08
set core_width 123.120
set core_height 246.240
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo 2.0
set memory_channel 20.0
set min_row_width 14.0
set site_width 0.054

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set supply_pin_layer M7

# Placement
set place_density 0.62
