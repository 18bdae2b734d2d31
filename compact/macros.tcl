# Memory placement of revision compact

source flow/memories.tcl

# North band
# The index RF abuts feature RAM 0, whose facing edges carry no pins, so the
# band keeps two channels: the coordinate channel, where the RF and the
# coordinate RAM face each other and the north pins stand, and the feature
# channel between the feature RAMs.
set free [expr {$core_x1 - $core_x0 - 3 * $ram_width - $rf_width}]
set channel [expr {floor($free / 2 / $site_width) * $site_width}]
if {$channel < $min_row_width + 2 * $macro_halo} {
  error "memory channels of $channel um are too narrow for rows"
}
set north_y [expr {floor(($core_y1 - $ram_height) / 0.048) * 0.048}]
set east_x [expr {floor(($core_x1 - $ram_width) / $site_width) * $site_width}]
set feature_x [expr {$east_x - $channel - $ram_width}]
set rf_x [expr {$core_x0 + floor(($feature_x - $rf_width - $core_x0) / $site_width) * $site_width}]
place_memory $coordinate_ram $core_x0 $north_y MY
place_memory $index_rf $rf_x [expr {floor(($core_y1 - $rf_height) / 0.048) * 0.048}] R0
place_memory [lindex $feature_rams 0] $feature_x $north_y MY
place_memory [lindex $feature_rams 1] $east_x $north_y R0
set north_pin_center [expr {($core_x0 + $ram_width + $rf_x) / 2}]
puts [format "coordinate channel %.3f um, feature channel %.3f um, north pins about x = %.1f um" \
  [expr {$rf_x - $core_x0 - $ram_width}] $channel $north_pin_center]

# South band, pins towards the MAC column
set south_y [expr {ceil($core_y0 / 0.048) * 0.048}]
place_memory [lindex $weight_rams 0] $core_x0 $south_y MY
place_memory [lindex $weight_rams 1] $core_x0 [expr {$south_y + $weight_height + $memory_stack_gap}] MY
place_memory [lindex $weight_rams 2] [expr {floor(($core_x1 - $weight_width) / $site_width) * $site_width}] $south_y R0

foreach inst [concat {*}[dict values $memories]] {
  $inst setPlacementStatus FIRM
}
