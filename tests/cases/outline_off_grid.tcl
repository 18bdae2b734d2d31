# Known-bad outlines for the target check: BAD_OUTLINE=grid widens the die to
# the former 125.28 um at exactly twice the height, ratio lowers the height
# by one row group on the right width
source $::env(FLOW_SETTINGS)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
if {$::env(BAD_OUTLINE) eq "grid"} {
  set width [ord::microns_to_dbu 125.28]
  set height [expr {2 * $width}]
} else {
  set width [$die dx]
  set height [expr {[$die dy] - [ord::microns_to_dbu 2.16]}]
}
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + $width}] [expr {[$die yMin] + $height}]]
write_def $::env(BAD_DEF)
