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

# The die at the starting utilization, with its width taken down to the die
# grid and its height exactly twice that. The core is what the margins and
# whole row groups leave.
set core_area [expr {($cell_area + $macro_area) / $start_utilization}]
set width [expr {sqrt($core_area / 2.0) + 2 * $core_margin}]
set die_width [expr {floor($width / $die_grid + 1e-9) * $die_grid}]
set die_height [expr {2 * $die_width}]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {floor(($die_height - 2 * $core_margin) / $core_grid_y + 1e-9) * $core_grid_y}]

puts [format "cells %d" $cell_count]
puts [format "cell_area_um2 %.1f" $cell_area]
puts [format "macro_area_um2 %.1f" $macro_area]
puts [format "core_width_um %.3f" $core_width]
puts [format "core_height_um %.3f" $core_height]
puts [format "die_width_um %.3f" $die_width]
puts [format "die_height_um %.3f" $die_height]
puts [format "die_area_um2 %.1f" [expr {$die_width * $die_height}]]
puts [format "utilization %.3f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
