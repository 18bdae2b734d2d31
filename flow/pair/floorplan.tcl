# Pair floorplan stage

source flow/pair/load.tcl

set db [ord::get_db]
set tech [ord::get_db_tech]
set master [$db findMaster $block_master]

# The bump grid is laid out on the outline that the settings state
if {[ord::microns_to_dbu $block_width] != [$master getWidth] || [ord::microns_to_dbu $block_height] != [$master getHeight]} {
  error "the block is [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um, the settings say $block_width x $block_height"
}

# Outline
# Rows cover the die and are cut back to the channel once the blocks stand.
# The core stops a row short of the north edge, so that no rail reaches past it.
set die_x1 [expr {2 * $block_width}]
set die_y1 [expr {$block_height + $channel_rows * $row_height}]
set core_y1 [expr {$die_y1 - $row_height}]
initialize_floorplan -site $site -die_area [list 0 0 $die_x1 $die_y1] -core_area [list 0 0 $die_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Blocks
# u_east's west edge lies on u_west's east edge, both at the die's south edge.
place_macro -macro_name u_west -location {0 0} -orientation R0 -exact
place_macro -macro_name u_east -location [list $block_width 0] -orientation R0 -exact
foreach name {u_west u_east} { [$block findInst $name] setPlacementStatus FIRM }

# The lowest channel row goes too: its rail would lie on the blocks' edge,
# where no strap can reach it.
cut_rows -halo_width_x 0 -halo_width_y $row_height

# Side pins
# Each west input lies on its u_west pin and each east output on its u_east
# pin, same shape and layer, so a third instance abuts the pair as well.
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {![regexp {^(bc|rc|cr)_(in|out)_|^scan_(in|out)\[} $name]} continue
  set x0 [expr {[$mterm getIoType] eq "INPUT" ? 0 : [ord::microns_to_dbu $block_width]}]
  set bpin [odb::dbBPin_create [$block findBTerm $name]]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      odb::dbBox_create $bpin [$box getTechLayer] \
        [expr {$x0 + [$box xMin]}] [$box yMin] [expr {$x0 + [$box xMax]}] [$box yMax]
    }
  }
  $bpin setPlacementStatus FIRM
}

# North pins
# Clocks take M7 at the middle of the edge, the other inputs M5. The resets
# of each instance stand straight above its own reset pins, and no pin lies
# under a channel strap on M5.
proc pin_x {inst pin} {
  lassign [[[[ord::get_db_block] findInst $inst] findITerm $pin] getAvgXY] found x y
  return [ord::dbu_to_microns $x]
}
set middle [expr {$die_x1 / 2}]
set north_pins [list \
  M7 clk [expr {$middle - 0.384}] \
  M7 ring_clk [expr {$middle + 0.384}] \
  M5 scan_en [expr {$middle - 1.536}] \
  M5 test_mode [expr {$middle + 1.536}] \
  M5 west_rst_n [pin_x u_west rst_n] \
  M5 west_ring_rst_n [pin_x u_west ring_rst_n] \
  M5 east_rst_n [pin_x u_east rst_n] \
  M5 east_ring_rst_n [pin_x u_east ring_rst_n]]
set pin_depth 0.24
set pin_widths {M5 0.024 M7 0.032}
foreach {layer_name port x} $north_pins {
  set strap [expr {fmod($x, $channel_strap_pitch)}]
  if {$layer_name eq "M5" && $strap > 0.2 && $strap < 0.712} {
    error "north pin $port at $x um would lie under a channel strap"
  }
  place_pin -pin_name $port -layer $layer_name -location [list $x [expr {$die_y1 - $pin_depth / 2}]] \
    -pin_size [list [dict get $pin_widths $layer_name] $pin_depth] -force_to_die_boundary
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 0 -halo_width_y 0

# Pair cells
# Every north input gets a buffer below its pin. The clock buffers sit at
# the middle, so both instances see the same wire length to their clock pins.
set buffer_y [expr {($block_height + $core_y1) / 2}]
foreach {layer_name port x} $north_pins {
  set cell [expr {$port in {clk ring_clk} ? $clock_buffer : $port_buffer}]
  set net [[$block findBTerm $port] getNet]
  set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $cell \
    -location [list $x $buffer_y] -buffer_name ${port}_buffer -net_name ${port}_buffered]
  set_dont_touch $buffer
}

# Each instance ID bit gets a tie cell next to its pin.
repair_tie_fanout -separation 0.5 [lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]
repair_tie_fanout -separation 0.5 [lindex $tie_high_cell 0]/[lindex $tie_high_cell 1]
detailed_placement
check_placement

source flow/pair/pdn.tcl

source flow/save.tcl
