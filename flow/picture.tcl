# Layout picture from a stage DEF

source $::env(FLOW_SETTINGS)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Cells and memories only: the supply straps would hide them. The image
# shows the die area exactly, so that a point of the layout maps onto it.
set block [ord::get_db_block]
set die [$block getDieArea]
set x0 [ord::dbu_to_microns [$die xMin]]
set y0 [ord::dbu_to_microns [$die yMin]]
set x1 [ord::dbu_to_microns [$die xMax]]
set y1 [ord::dbu_to_microns [$die yMax]]
set width $::env(PICTURE_WIDTH)
set scale [expr {$width / ($x1 - $x0)}]
set options [list -area [list $x0 $y0 $x1 $y1] -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false}]

# Cells of an ECO (PICTURE_MARK, a file of instance names) are drawn over the
# picture as dots, from a list of draw commands for the image tool
# (PICTURE_MARK_DRAW), and the wires are left out so that the dots show
if {[info exists ::env(PICTURE_MARK)] && $::env(PICTURE_MARK) ne ""} {
  set file [open $::env(PICTURE_MARK)]
  set names [split [string trim [read $file]] "\n"]
  close $file
  set draw [open $::env(PICTURE_MARK_DRAW) w]
  puts $draw "fill red"
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "marked cell $name is not in the layout" }
    set box [$inst getBBox]
    set x [expr {([ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $x0) * $scale}]
    set y [expr {($y1 - [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]) * $scale}]
    puts $draw [format "circle %.1f,%.1f %.1f,%.1f" $x $y [expr {$x + 2.5}] $y]
  }
  close $draw
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
  puts "marked [llength $names] cells"
}
save_image -width $width {*}$options $::env(PICTURE_FILE)
