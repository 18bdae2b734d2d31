# Abstract of the routed block for the pair, with its north pins open to the
# wires from above

source flow/load.tcl
set lef $::env(STAGE_OUTPUT)
write_abstract_lef -bloat_occupied_layers $lef

# The abstract closes every used layer over the whole block, pins included.
# Each north pin gets two openings. One is on its own track, 0.2 um each side
# of the pin and one spacing below it. The other is on the layer above over
# the same stretch, from three spacings below the pin to the edge, which
# leaves room for the end of a wire that lands on the pin. The obstructions
# that border an opening take the layer's least width for their spacing
# rules, because a wide obstruction would ask for three times the spacing of
# the minimum-width wires that the block has there.
set reach 0.2
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set windows {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[ord::dbu_to_microns [$box yMax]] < $height - 0.1} continue
      set layer [$box getTechLayer]
      set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
      set x0 [expr {[ord::dbu_to_microns [$box xMin]] - $reach}]
      set x1 [expr {[ord::dbu_to_microns [$box xMax]] + $reach}]
      set y0 [ord::dbu_to_microns [$box yMin]]
      set net [[$bterm getNet] getName]
      lappend windows [list $net [$layer getName] $x0 [expr {$y0 - [ord::dbu_to_microns [$layer getSpacing]]}] \
        $x1 [ord::dbu_to_microns [$box yMax]]]
      lappend windows [list "" [$above getName] $x0 [expr {$y0 - 3 * [ord::dbu_to_microns [$above getSpacing]]}] \
        $x1 $height]
    }
  }
}

# No other net's metal or via may lie in a window, and on the layer above a
# pin not even the pin's own, since the chip's wire lands there. A via counts
# on both of its layers, by its whole outline.
proc in_window {window layers box} {
  lassign $window owner layer x0 y0 x1 y1
  if {$layer ni $layers} { return 0 }
  expr {[ord::dbu_to_microns [$box xMax]] > $x0 && [ord::dbu_to_microns [$box xMin]] < $x1 &&
        [ord::dbu_to_microns [$box yMax]] > $y0 && [ord::dbu_to_microns [$box yMin]] < $y1}
}
# Another net's wire in the opening on a pin's own layer is an error, unless
# the grade's settings allow narrowing (abstract_narrow_openings, 1.2 GHz
# grade): the opening then stops one spacing short of that wire, on the
# side where it lies, as long as it still spans the pin and one least width
# beyond it on that side.
proc narrowed {window shape name} {
  global abstract_narrow_openings reach tech
  lassign $window owner layer x0 y0 x1 y1
  set message "$name lies in an opening over a north pin on $layer"
  if {![info exists abstract_narrow_openings] || !$abstract_narrow_openings || $owner eq ""} { error $message }
  set rules [$tech findLayer $layer]
  set spacing [ord::dbu_to_microns [$rules getSpacing]]
  set width [ord::dbu_to_microns [$rules getWidth]]
  set pin_x0 [expr {$x0 + $reach}]
  set pin_x1 [expr {$x1 - $reach}]
  set shape_x0 [ord::dbu_to_microns [$shape xMin]]
  set shape_x1 [ord::dbu_to_microns [$shape xMax]]
  if {$shape_x0 >= $pin_x1 + $width + $spacing} {
    set x1 [expr {min($x1, $shape_x0 - $spacing)}]
  } elseif {$shape_x1 <= $pin_x0 - $width - $spacing} {
    set x0 [expr {max($x0, $shape_x1 + $spacing)}]
  } else {
    error "$message, too close to the pin to narrow the opening"
  }
  puts [format "opening over the pin of %s on %s narrowed to %.3f..%.3f um, clear of %s" $owner $layer $x0 $x1 $name]
  list $owner $layer $x0 $y0 $x1 $y1
}

set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    set kept {}
    foreach window $windows {
      if {[$net getName] ne [lindex $window 0] && [in_window $window $layers $shape]} {
        set window [narrowed $window $shape [$net getName]]
      }
      lappend kept $window
    }
    set windows $kept
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      foreach window $windows {
        if {[in_window $window $layers $box]} {
          error "supply wire of [$net getName] lies in an opening over a north pin on [lindex $window 1]"
        }
      }
    }
  }
}

# Each obstruction rectangle minus the openings on its layer
proc cut_window {rect window} {
  lassign $rect x0 y0 x1 y1
  lassign $window wx0 wy0 wx1 wy1
  if {$wx0 >= $x1 || $wx1 <= $x0 || $wy0 >= $y1 || $wy1 <= $y0} { return [list $rect] }
  set pieces {}
  if {$wx0 > $x0} { lappend pieces [list $x0 $y0 $wx0 $y1] }
  if {$wx1 < $x1} { lappend pieces [list $wx1 $y0 $x1 $y1] }
  set left [expr {max($x0, $wx0)}]
  set right [expr {min($x1, $wx1)}]
  if {$wy0 > $y0} { lappend pieces [list $left $y0 $right $wy0] }
  if {$wy1 < $y1} { lappend pieces [list $left $wy1 $right $y1] }
  return $pieces
}

set channel [open $lef]
set text [read $channel]
close $channel
set lines {}
set layer ""
set in_obs 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
  if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
  regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
  if {!$in_obs || ![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    lappend lines $line
    continue
  }
  set pieces [list [list $x0 $y0 $x1 $y1]]
  foreach window $windows {
    if {[lindex $window 1] ne $layer} continue
    set pieces [concat {*}[lmap piece $pieces { cut_window $piece [lrange $window 2 5] }]]
  }
  if {$pieces eq [list [list $x0 $y0 $x1 $y1]]} {
    lappend lines $line
    continue
  }
  set width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
  lappend lines "    LAYER $layer DESIGNRULEWIDTH $width ;"
  foreach piece $pieces {
    lappend lines [format "     RECT  %.4f %.4f %.4f %.4f ;" {*}$piece]
  }
  lappend lines "    LAYER $layer ;"
}
set channel [open $lef w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "opened [llength $windows] windows over the north pins in $lef"
