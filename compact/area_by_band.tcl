# Placed standard-cell area by band and by unit, for the compact floorplan plan
#
# Synthesis is flat, so only registers keep their unit's name. Every other
# cell takes the unit of the nearest register through its nets (a
# breadth-first search from all registers at once, over nets of fewer than
# 40 pins, so that clocks, resets and enables don't carry names across).

source $::env(FLOW_SETTINGS)
read_db $::env(AREA_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc unit_of {name} {
  set name [string map {\\ ""} $name]
  set parts [split $name .]
  if {[llength $parts] < 2} { return "" }
  set unit [lindex $parts 0]
  if {$unit in {u_mlp u_core} && [llength $parts] > 2} {
    set unit "$unit.[regsub {\[.*} [lindex $parts 1] {}]"
  }
  return $unit
}

# Bands from the memories: north of the lowest north macro, south of the
# highest macro that stands on the south edge
set core [$block getCoreArea]
set core_mid [expr {([$core yMin] + [$core yMax]) / 2}]
set north_y [$core yMax]
set south_y [$core yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] > $core_mid} {
    set north_y [expr {min($north_y, [$box yMin])}]
  } else {
    set south_y [expr {max($south_y, [$box yMax])}]
  }
}

# Seeds and search
set label [dict create]
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set unit [unit_of [$inst getName]]
  if {$unit ne ""} {
    dict set label [$inst getId] $unit
    lappend queue $inst
  }
}
while {[llength $queue]} {
  set next {}
  foreach inst $queue {
    set unit [dict get $label [$inst getId]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set iterms [$net getITerms]
      if {[llength $iterms] > 40} continue
      foreach other $iterms {
        set neighbour [$other getInst]
        if {[dict exists $label [$neighbour getId]]} continue
        if {[[$neighbour getMaster] isBlock]} continue
        dict set label [$neighbour getId] $unit
        lappend next $neighbour
      }
    }
  }
  set queue $next
}

# Sums
set bands {south middle north}
set totals [dict create]
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set cell [$master getName]
  if {[string match TAPCELL* $cell] || [string match FILLER* $cell] || [string match DECAP* $cell]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  lassign [$inst getLocation] x y
  set y [expr {$y + [$master getHeight] / 2}]
  set band [expr {$y >= $north_y ? "north" : ($y < $south_y ? "south" : "middle")}]
  if {[dict exists $label [$inst getId]]} {
    set unit [dict get $label [$inst getId]]
  } elseif {[string match *clk* [$inst getName]] || [string match clkbuf* [$inst getName]]} {
    set unit "(clock tree)"
  } else {
    set unit "(unlabelled)"
  }
  if {$unit ni $units} { lappend units $unit }
  if {![dict exists $totals "$unit,$band"]} { dict set totals "$unit,$band" 0.0 }
  dict set totals "$unit,$band" [expr {[dict get $totals "$unit,$band"] + $area}]
}

# Row area by band, outside the memories and their halos
set halo [expr {round($macro_halo * $micron)}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set row_area [dict create south 0.0 middle 0.0 north 0.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set band [expr {$y >= $north_y ? "north" : ($y < $south_y ? "south" : "middle")}]
  set free [expr {[$box xMax] - [$box xMin]}]
  foreach keep_out $keep_outs {
    lassign $keep_out x0 y0 x1 y1
    if {$y <= $y0 || $y >= $y1} continue
    set overlap [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    if {$overlap > 0} { set free [expr {$free - $overlap}] }
  }
  dict set row_area $band [expr {[dict get $row_area $band] + double($free) * [$box dy] / $micron / $micron}]
}

puts [format "bands: south below %.1f um, north above %.1f um" [expr {double($south_y) / $micron}] [expr {double($north_y) / $micron}]]
puts [format "%-28s %9s %9s %9s %9s" unit south middle north total]
set column_totals {0 0 0}
foreach unit [lsort $units] {
  set row {}
  set sum 0
  foreach band $bands index {0 1 2} {
    set value [expr {[dict exists $totals "$unit,$band"] ? [dict get $totals "$unit,$band"] : 0.0}]
    lappend row [format %9.1f $value]
    set sum [expr {$sum + $value}]
    lset column_totals $index [expr {[lindex $column_totals $index] + $value}]
  }
  puts [format "%-28s %s %9.1f" $unit [join $row " "] $sum]
}
puts [format "%-28s %9.1f %9.1f %9.1f %9.1f" total {*}$column_totals [expr [join $column_totals +]]]
set rows_total [expr {[dict get $row_area south] + [dict get $row_area middle] + [dict get $row_area north]}]
puts [format "%-28s %9.1f %9.1f %9.1f %9.1f" "row area" [dict get $row_area south] [dict get $row_area middle] [dict get $row_area north] $rows_total]
set density {}
foreach band $bands index {0 1 2} {
  lappend density [format %8.1f%% [expr {100.0 * [lindex $column_totals $index] / [dict get $row_area $band]}]]
}
puts [format "%-28s %s %8.1f%%" "density" [join $density " "] [expr {100.0 * [expr [join $column_totals +]] / $rows_total}]]
