# Memory placement

source flow/memories.tcl

# North band
# Coordinate RAM and index RF, then both feature RAMs, each pair mirrored so
# that its pin edges face a shared channel. The channels narrow on a small
# core, so that the gap between the pairs keeps at least one full row.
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
set south_y [expr {ceil($core_y0 / 0.048) * 0.048}]
place_memory [lindex $weight_rams 0] $core_x0 $south_y MY
place_memory [lindex $weight_rams 1] $core_x0 [expr {$south_y + $weight_height + $memory_stack_gap}] MY
place_memory [lindex $weight_rams 2] [expr {floor(($core_x1 - $weight_width) / $site_width) * $site_width}] $south_y R0

foreach inst [concat {*}[dict values $memories]] {
  $inst setPlacementStatus FIRM
}
