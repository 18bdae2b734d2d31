# Pair routing stage

set ::clock_tree_built 1
source flow/pair/load.tcl
set_propagated_clock [all_clocks]

set stage [file rootname $::env(STAGE_OUTPUT)]

# Global route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file ${stage}_congestion.rpt -verbose

# Fill the channel rows before detailed routing, so that the router sees the decap metal
filler_placement $fill_cells
check_placement

# Detailed route
lassign $detail_layers bottom_layer top_layer
detailed_route -output_drc ${stage}_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
if {[file size ${stage}_drc.rpt] > 0} { error "the router left markers, see ${stage}_drc.rpt" }

# Shared edge
# Each chain bit crosses the shared edge by abutment, with no wire that
# extraction could see. It gets a wire over both pins on their own layer,
# which is the metal that carries it. The pair's own chain ports lie inside
# the instances' pins and keep no wire, since extraction stops at a port
# inside an instance pin.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} continue
  set ends {}
  foreach iterm [$net getITerms] {
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    lappend ends [$iterm getBBox]
  }
  if {[llength $ends] < 2} continue
  set first [lindex $ends 0]
  if {[llength [lsearch -all -not [lmap box $ends { list [$box yMin] [$box yMax] }] [list [$first yMin] [$first yMax]]]]} {
    error "net [$net getName] has no wire, and its pins are not in line"
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $ends { $box xMin }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $ends { $box xMax }]]
  set y [expr {([$first yMin] + [$first yMax]) / 2}]
  set half [expr {[$layer getWidth] / 2}]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  $encoder addPoint [expr {$x0 + $half}] $y
  $encoder addPoint [expr {$x1 - $half}] $y
  $encoder end
}

# Checks
check_antennas -report_file ${stage}_antenna.txt
check_placement
source flow/checks.tcl
check_supplies {}

# Extraction drops the router's patches, so the database is written first.
source flow/save.tcl
