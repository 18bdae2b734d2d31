# Pastelle-SA layout settings

source [file join [file dirname [info script]] platform.tcl]

# Floorplan
# The die is exactly half as wide as it is tall, and its width is a multiple
# of 1.728 um, the least common multiple of the site width and the M1, M3, M5
# and M7 pitches, so that instances placed side by side all sit on the
# vertical tracks. The core is a whole number of 8-row groups inside it, at
# 54% starting utilization, and the spare height goes to the north margin.
set start_utilization 0.54
set die_grid 1.728
set die_width 124.416
set die_height 248.832
set core_grid_x 0.432
set core_grid_y 2.16
set core_margin 1.08
set core_width 122.256
set core_height 246.240
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo 2.0
set memory_channel 20.0
# Stacked weight RAMs keep a gap between them: abutted, the lowest pin of the
# upper one was left with a spacing fault against the lower one's top strap.
set memory_stack_gap 0.96
set min_row_width 14.0
set site_width 0.054
set macro_script flow/macros.tcl

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set supply_pin_layer M7

# Placement
set place_density 0.62
set port_buffer BUFx2_ASAP7_75t_L

# Clock tree
# Clock wires are estimated on M5 and M6, where the trunks run. The slew aim
# at SS keeps the clock pins under 60 ps at TT. A skew limit of 0 asks for a
# balanced tree with no skew on purpose, which later repairs leave as built.
set clock_wire_layers {M6 M5}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set memory_clock_buffer BUFx8_ASAP7_75t_L
set clock_max_skew 0
set clock_max_slew 60
set clock_max_insertion 350
set clock_skew_limit 80

# Repair
# Hold on extracted wires read 3.6 ps worse at sign-off than in the flow, so
# the ECO pads every end to the same margin as the earlier repairs.
set setup_margin 10
set hold_margin 5
set eco_hold_margin 5

# Global and detailed routing
# Global routing keeps a quarter of each layer in reserve, as the platform does.
set routing_adjustment 0.25
set detail_layers {M2 M7}

# Fill cells of each flavour, since a gap takes the implant of its neighbours
set fill_cells {}
foreach flavour $flavours {
  set tag [string map {VT ""} $flavour]
  foreach cell {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
