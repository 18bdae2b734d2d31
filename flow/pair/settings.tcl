# Pastelle-SA pair layout settings

source [file join [file dirname [info script]] .. platform.tcl]

# Hardened block and its views
# The cell is pastelle_sa at both grades; the build folder and view files
# carry the grade's block name (BLOCK_NAME, pastelle_sa or pastelle_sa_1200).
set block_master pastelle_sa
set block_name pastelle_sa
if {[info exists ::env(BLOCK_NAME)]} { set block_name $::env(BLOCK_NAME) }
set block_views build/$block_name/views
if {[info exists ::env(BLOCK_VIEWS)]} { set block_views $::env(BLOCK_VIEWS) }
set block_lef $block_views/$block_name.lef
if {[info exists ::env(BLOCK_LEF)]} { set block_lef $::env(BLOCK_LEF) }
set macro_masters [list $block_master]
set macro_lefs [list $block_lef]
foreach {corner tag} {slow ss fast ff typical tt} {
  set block_${corner}_lib $block_views/${block_name}_$tag.lib
}

# Floorplan
# The die is both block outlines side by side and a channel of rows above
# them for the pair's own cells, the north wiring and one M8 strap of each
# supply net.
set row_height 0.27
set channel_rows 17
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set detail_layers {M2 M7}
set routing_adjustment 0.25

# Pair cells
set port_buffer BUFx4_ASAP7_75t_L
set clock_buffer BUFx8_ASAP7_75t_L

# Chip grid
# M8 runs along x and M9 along y over both blocks, VDD and VSS in turn, at
# the least spacing that wide straps need (1 um). Offsets are strap centres.
# The M8 offset puts one strap of each net wholly over the channel rows, so
# that the channel's M5 straps reach both without entering the blocks, and
# this sets the channel's height. The blocks take M8 at their M7 pins.
set chip_strap_width 1.6
set chip_strap_spacing 1.0
set m8_offset 5.1
set m9_offset 1.0

# Bumps
# VDD and VSS bumps alternate on a grid of four columns and eight rows per
# block, so each rail's bumps lie 44 um apart on the diagonal. The pads are
# 16 um across. The block's outline is repeated here for a run without a
# database.
set block_width 124.416
set block_height 248.832
set bump_pitch_x [expr {$block_width / 4}]
set bump_pitch_y [expr {$block_height / 8}]
set bump_pad 16.0

# Channel grid: M1 and M2 rails, joined to M8 through M5 straps
set channel_strap_width 0.12
set channel_strap_pitch 5.4

# Drop estimate, with each block at its own sign-off power and the typical supply
set block_power_mw 53.1
set supply_volts 0.7

# M8 and M9 carry no resistance in the platform, which stops the drop
# analysis. These are the extraction rules' values (kohm per um).
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Fill cells of each flavour
set fill_cells {}
foreach flavour $flavours {
  set tag [string map {VT ""} $flavour]
  foreach cell {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
