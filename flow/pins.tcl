# Side and north pins

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

# Free stretch of both side edges, between the memories
set band_y0 [ord::dbu_to_microns [$die yMin]]
set band_y1 $die_y1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  if {$x0 > $core_margin + $min_row_width && $x1 < $die_x1 - $core_margin - $min_row_width} continue
  set y0 [ord::dbu_to_microns [$box yMin]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  if {$y1 < $die_y1 / 2} {
    set band_y0 [expr {max($band_y0, $y1 + $macro_halo)}]
  } else {
    set band_y1 [expr {min($band_y1, $y0 - $macro_halo)}]
  }
}

set west_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(bc|rc|cr)_in_|^scan_in} $name]} {
    lappend west_pins $name
  }
}
set west_pins [lsort -dictionary $west_pins]

# Pins of one layer repeat every 4 M4 tracks or 3 M6 tracks at least, and
# spread over the band as far as it allows.
set per_layer [expr {([llength $west_pins] + 1) / 2}]
set pin_step 0.192
set step [expr {max($pin_step, floor(($band_y1 - $band_y0) / $per_layer / $pin_step) * $pin_step)}]
set used [expr {$step * $per_layer}]
if {$used > $band_y1 - $band_y0} {
  error "[llength $west_pins] side pins need $used um, but the band between the memories is [expr {$band_y1 - $band_y0}] um"
}
set start [expr {($band_y0 + $band_y1 - $used) / 2}]
puts [format "side pins from %.3f um every %.3f um on each layer" $start $step]

# Every west pin has its east partner at the same height and layer, so that
# abutted instances join chain to chain. The layers alternate between M4 and M6.
set layer_tracks {M4 {0.012 0.048 0.024} M6 {0.016 0.064 0.032}}
set pin_depth 0.240
set index 0
foreach west $west_pins {
  set layer [expr {$index % 2 ? "M6" : "M4"}]
  lassign [dict get $layer_tracks $layer] offset pitch width
  set y [expr {$start + ($index / 2) * $step}]
  set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
  regsub {_in} $west {_out} east
  place_pin -pin_name $west -layer $layer -location [list [expr {$pin_depth / 2}] $y] -pin_size [list $pin_depth $width]
  place_pin -pin_name $east -layer $layer -location [list [expr {$die_x1 - $pin_depth / 2}] $y] -pin_size [list $pin_depth $width]
  incr index
}

# North pins
# The placer refuses horizontal layers on a horizontal edge, so these shapes
# are drawn directly. Clocks take M6 at the middle of the edge, the static
# and reset inputs M4 beside them. Each is a wire of its layer's width on the
# top track inside the die, since the router cannot enter a wider shape on a
# horizontal layer.
set tech [ord::get_db_tech]
set north_pins {
  M4 inst_id[3] M4 inst_id[2] M4 inst_id[1] M4 inst_id[0] M4 scan_en M4 rst_n
  M6 clk M6 ring_clk
  M4 ring_rst_n M4 test_mode
}
set north_step 0.768
set north_size 0.192
# They stand at the middle of the edge, or in the channel that the memory
# placement names for them.
set middle [expr {[info exists north_pin_center] ? $north_pin_center : $die_x1 / 2}]
set clock_index 6
set index 0
foreach {layer_name port} $north_pins {
  set x [expr {$middle + ($index - $clock_index - 0.5) * $north_step}]
  set x [expr {round($x / 0.048) * 0.048}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[ord::microns_to_dbu $x] > [$box xMin] && [ord::microns_to_dbu $x] < [$box xMax] && [$box yMax] > [ord::microns_to_dbu [expr {$die_y1 - 5.0}]]} {
      error "north pin $port would sit above [$inst getName]"
    }
  }
  lassign [dict get $layer_tracks $layer_name] offset pitch width
  set track [expr {$offset + floor(($die_y1 - $offset - $width / 2) / $pitch) * $pitch}]
  set bterm [$block findBTerm $port]
  set bpin [odb::dbBPin_create $bterm]
  set dbu_x0 [ord::microns_to_dbu [expr {$x - $north_size / 2}]]
  set dbu_x1 [ord::microns_to_dbu [expr {$x + $north_size / 2}]]
  set dbu_y0 [ord::microns_to_dbu [expr {$track - $width / 2}]]
  set dbu_y1 [ord::microns_to_dbu [expr {$track + $width / 2}]]
  odb::dbBox_create $bpin [$tech findLayer $layer_name] $dbu_x0 $dbu_y0 $dbu_x1 $dbu_y1
  $bpin setPlacementStatus FIRM
  incr index
}

# Landing room above the north pins
# A wire from the chip drops onto each north pin from the layer above. The
# block keeps that layer free over the pin and up to the edge, so that no wire
# or via of its own stands there, where the abstract cannot show it.
set landing_reach 0.2
foreach {layer_name port} $north_pins {
  set layer [$tech findLayer $layer_name]
  set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
  set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  set x0 [expr {[$box xMin] - [ord::microns_to_dbu $landing_reach]}]
  set x1 [expr {[$box xMax] + [ord::microns_to_dbu $landing_reach]}]
  set y0 [expr {[$box yMin] - 3 * [$above getSpacing]}]
  odb::dbObstruction_create $block $above $x0 $y0 $x1 [$die yMax]
}
