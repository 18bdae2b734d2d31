# Outline at the starting utilization, from the synthesized netlist

source $::env(FLOW_SETTINGS)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_verilog $::env(STAGE_INPUT)
link_design $::env(DESIGN_TOP)

set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# Width is half the height; both snap up to the core grid
set core_area [expr {($cell_area + $macro_area) / $start_utilization}]
set width [expr {sqrt($core_area / 2.0)}]
set core_width [expr {ceil($width / $core_grid_x) * $core_grid_x}]
set core_height [expr {ceil(2.0 * $width / $core_grid_y) * $core_grid_y}]

puts [format "cells %d" $cell_count]
puts [format "cell_area_um2 %.1f" $cell_area]
puts [format "macro_area_um2 %.1f" $macro_area]
puts [format "core_area_um2 %.1f" $core_area]
puts [format "core_width_um %.3f" $core_width]
puts [format "core_height_um %.3f" $core_height]
puts [format "die_width_um %.3f" [expr {$core_width + 2 * $core_margin}]]
puts [format "die_height_um %.3f" [expr {$core_height + 2 * $core_margin}]]
