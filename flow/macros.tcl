# Memory placement

set block [ord::get_db_block]

set memories [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend memories [$master getName] $inst
  }
}

proc by_name {insts} {
  lmap pair [lsort -index 0 [lmap inst $insts { list [$inst getName] $inst }]] { lindex $pair 1 }
}

proc memory_size {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Origins snap to the site grid in x and to M4 tracks in y, where the memory pins sit
proc place_memory {inst x y orientation} {
  global core_margin site_width
  set x [expr {$core_margin + round(($x - $core_margin) / $site_width) * $site_width}]
  set y [expr {round($y / 0.048) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# North band
# Coordinate RAM and index RF, then both feature RAMs, each pair mirrored so
# that its pin edges face a shared channel
set coordinate_ram {}
set feature_rams {}
foreach inst [by_name [dict get $memories fakeram_256x128]] {
  if {[string match *coord* [$inst getName]]} {
    set coordinate_ram $inst
  } else {
    lappend feature_rams $inst
  }
}
set index_rf [lindex [dict get $memories fakeregfile_128x64] 0]
lassign [memory_size $coordinate_ram] ram_width ram_height
lassign [memory_size $index_rf] rf_width rf_height

# The channels narrow on a small core, so that the gap between the pairs
# keeps at least one full row.
set pairs_width [expr {3 * $ram_width + $rf_width}]
set channel [expr {min($memory_channel, ($core_x1 - $core_x0 - $pairs_width - $min_row_width - 2 * $macro_halo - 4 * $site_width) / 2.0)}]
set channel [expr {floor($channel / $site_width) * $site_width}]
if {$channel < $min_row_width + 2 * $macro_halo} {
  error "memory channels of $channel um are too narrow for rows; widen the core"
}
puts "memory channel $channel um"

set north_y [expr {floor(($core_y1 - $ram_height) / 0.048) * 0.048}]
place_memory $coordinate_ram $core_x0 $north_y MY
place_memory $index_rf [expr {$core_x0 + $ram_width + $channel}] [expr {floor(($core_y1 - $rf_height) / 0.048) * 0.048}] R0
set east_x [expr {floor(($core_x1 - $ram_width) / $site_width) * $site_width}]
place_memory [lindex $feature_rams 1] $east_x $north_y R0
place_memory [lindex $feature_rams 0] [expr {$east_x - $channel - $ram_width}] $north_y MY

# South band, pins towards the MAC column
set weight_rams [by_name [dict get $memories fakeram7_64x256]]
lassign [memory_size [lindex $weight_rams 0]] weight_width weight_height
set south_y [expr {ceil($core_y0 / 0.048) * 0.048}]
place_memory [lindex $weight_rams 0] $core_x0 $south_y MY
place_memory [lindex $weight_rams 1] $core_x0 [expr {$south_y + $weight_height + $memory_stack_gap}] MY
place_memory [lindex $weight_rams 2] [expr {floor(($core_x1 - $weight_width) / $site_width) * $site_width}] $south_y R0

foreach inst [concat {*}[dict values $memories]] {
  $inst setPlacementStatus FIRM
}
