# Known-bad floorplan for the target check: the memory in the south-east
# corner of the core moved west, leaving a row of about 10 um on its east side
source $::env(FLOW_SETTINGS)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set core [$block getCoreArea]
set corner {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set distance [expr {[$core xMax] - [$box xMax] + [$box yMin] - [$core yMin]}]
  if {$corner eq {} || $distance < [lindex $corner 0]} { set corner [list $distance $inst] }
}
if {$corner eq {}} { error "no memory in $::env(CHECK_DEF)" }
set inst [lindex $corner 1]

# The new origin stays on the site grid of the core
set box [$inst getBBox]
set site [ord::microns_to_dbu $site_width]
set east_x [expr {[$core xMax] - [ord::microns_to_dbu [expr {$macro_halo + 10.0}]]}]
set west_x [expr {$east_x - [$box dx]}]
set west_x [expr {[$core xMin] + (($west_x - [$core xMin]) / $site) * $site}]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $west_x - [$box xMin]}] $y
$inst setPlacementStatus FIRM

set box [$inst getBBox]
set row [expr {[$core xMax] - [$box xMax] - [ord::microns_to_dbu $macro_halo]}]
puts [format "moved %s to x = %.3f um, row of %.3f um on its east side" [$inst getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns $row]]
write_def $::env(BAD_DEF)
