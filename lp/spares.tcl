# Spare cells for metal-only changes, one group per point of a grid over the core

source flow/load.tcl
source flow/constraints.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Group contents, left to right after the tie cell
set spare_cells {
  nand2 NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  inv INVx1_ASAP7_75t_L
  buf BUFx2_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  oai22 OAI22x1_ASAP7_75t_L
  ao22 AO22x1_ASAP7_75t_L
  flop SDFHx1_ASAP7_75t_L
}
set spare_tie [lindex $tie_low_cell 0]
set spare_tie_pin [lindex $tie_low_cell 1]

# Grid
# Seven columns and fourteen rows over the core give a pitch of about 17.5 um
# both ways and 98 points. A point whose grid cell holds less than a fifth of
# its area in rows (the memories and their halos take the rest) gets no
# group, since those rows lie within reach of the neighbours' groups. Every
# point of the rows must be within 20 um (Manhattan) of a group's centre.
set spare_columns 7
set spare_rows 14
set spare_least_fill 0.2
set spare_distance 20.0

set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set pitch_x [expr {double([$core dx]) / $spare_columns}]
set pitch_y [expr {double([$core dy]) / $spare_rows}]

set masters {}
set group_width 0
foreach {kind name} [concat tie $spare_tie $spare_cells] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "no master $name for the spare cells" }
  dict set masters $kind $master
  incr group_width [$master getWidth]
}

# Rows and the cells already fixed in them (taps), by the rows' lower edge
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set blocked [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
}

# Free stretches of a row between x0 and x1
proc free_stretches {y x0 x1} {
  global blocked
  set stretches [list [list $x0 $x1]]
  if {![dict exists $blocked $y]} { return $stretches }
  foreach span [dict get $blocked $y] {
    lassign $span bx0 bx1
    set next {}
    foreach stretch $stretches {
      lassign $stretch a b
      if {$bx1 <= $a || $bx0 >= $b} {
        lappend next $stretch
        continue
      }
      if {$bx0 > $a} { lappend next [list $a $bx0] }
      if {$bx1 < $b} { lappend next [list $bx1 $b] }
    }
    set stretches $next
  }
  return $stretches
}

# Legal group origin inside a grid cell nearest its centre, or nothing
proc group_site {x0 y0 x1 y1} {
  global rows group_width
  set center_x [expr {($x0 + $x1) / 2.0}]
  set center_y [expr {($y0 + $y1) / 2.0}]
  set best {}
  set best_cost inf
  foreach entry $rows {
    lassign $entry row rx0 ry0 rx1 ry1
    if {$ry0 < $y0 || $ry1 > $y1 || $rx1 <= $x0 || $rx0 >= $x1} continue
    set site_width [[$row getSite] getWidth]
    set origin_x [lindex [$row getOrigin] 0]
    foreach stretch [free_stretches $ry0 [expr {max($rx0, $x0)}] [expr {min($rx1, $x1)}]] {
      lassign $stretch a b
      set low [expr {$origin_x + int(ceil(double($a - $origin_x) / $site_width)) * $site_width}]
      set high [expr {$origin_x + int(floor(double($b - $group_width - $origin_x) / $site_width)) * $site_width}]
      if {$high < $low} continue
      set x [expr {$origin_x + int(round(($center_x - $group_width / 2.0 - $origin_x) / $site_width)) * $site_width}]
      set x [expr {min(max($x, $low), $high)}]
      set cost [expr {abs($x + $group_width / 2.0 - $center_x) + abs(($ry0 + $ry1) / 2.0 - $center_y)}]
      if {$cost < $best_cost} {
        set best [list $row $x $ry0]
        set best_cost $cost
      }
    }
  }
  return $best
}

# Row area inside a grid cell
proc row_area {x0 y0 x1 y1} {
  global rows
  set area 0.0
  foreach entry $rows {
    lassign $entry row rx0 ry0 rx1 ry1
    if {$ry0 < $y0 || $ry1 > $y1} continue
    set overlap [expr {min($rx1, $x1) - max($rx0, $x0)}]
    if {$overlap > 0} { set area [expr {$area + double($overlap) * ($ry1 - $ry0)}] }
  }
  return $area
}

# Groups
# FIRM cells stay where they are through the incremental global placement and
# detailed placement of the next stage.
set groups {}
set skipped {}
for {set grid_row 0} {$grid_row < $spare_rows} {incr grid_row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x0 [expr {[$core xMin] + $column * $pitch_x}]
    set x1 [expr {$x0 + $pitch_x}]
    set y0 [expr {[$core yMin] + $grid_row * $pitch_y}]
    set y1 [expr {$y0 + $pitch_y}]
    if {[row_area $x0 $y0 $x1 $y1] < $spare_least_fill * $pitch_x * $pitch_y} {
      lappend skipped "${grid_row}_$column"
      continue
    }
    set place [group_site $x0 $y0 $x1 $y1]
    if {![llength $place]} { error "no room for the spare group of grid cell $grid_row $column" }
    lassign $place row x y
    set prefix spare_${grid_row}_$column

    set tie_net [odb::dbNet_create $block ${prefix}_low]
    foreach kind [concat tie [dict keys $spare_cells]] {
      set master [dict get $masters $kind]
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {$kind eq "tie" && [$mterm getName] eq $spare_tie_pin} { $iterm connect $tie_net }
        if {[$mterm getIoType] eq "INPUT"} { $iterm connect $tie_net }
      }
      # The spare flops stay free to touch, since the clock tree builder stops
      # at a flop it may not touch. With the clock pin tied they are no sink.
      if {$kind ne "flop"} { $inst setDoNotTouch 1 }
    }
    $tie_net setDoNotTouch 1
    lappend groups [list $prefix [expr {$x - $group_width / 2.0}] [expr {$y + [[dict get $masters tie] getHeight] / 2.0}]]
  }
}
global_connect

# Each spare must sit on its row's sites, clear of the fixed cells
set faults 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set fits 0
  foreach entry $rows {
    lassign $entry row rx0 ry0 rx1 ry1
    if {$ry0 != [$box yMin] || $rx0 > [$box xMin] || $rx1 < [$box xMax]} continue
    set origin_x [lindex [$row getOrigin] 0]
    if {([$box xMin] - $origin_x) % [[$row getSite] getWidth] == 0 && [$inst getOrient] eq [$row getOrient]} { set fits 1 }
  }
  if {!$fits} {
    puts "spare [$inst getName] is off the rows' sites"
    incr faults
  }
  foreach span [expr {[dict exists $blocked [$box yMin]] ? [dict get $blocked [$box yMin]] : {}}] {
    lassign $span bx0 bx1
    if {$bx0 < [$box xMax] && $bx1 > [$box xMin]} {
      puts "spare [$inst getName] overlaps a fixed cell"
      incr faults
    }
  }
}
if {$faults} { error "$faults spare cells are placed illegally" }

# Largest distance from the rows to the nearest group centre, sampled every
# 0.5 um along each row's middle line
set step [ord::microns_to_dbu 0.5]
set largest 0
set largest_at {}
foreach entry $rows {
  lassign $entry row rx0 ry0 rx1 ry1
  set y [expr {($ry0 + $ry1) / 2.0}]
  for {set x $rx0} {$x <= $rx1} {incr x $step} {
    set nearest inf
    foreach group $groups {
      set distance [expr {abs($x - [lindex $group 1]) + abs($y - [lindex $group 2])}]
      if {$distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $largest} {
      set largest $nearest
      set largest_at [list $x $y]
    }
  }
}

set standard_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} { incr standard_cells }
}
set spare_count [expr {[llength $groups] * [dict size $spare_cells]}]
puts [format "spare groups %d of %d grid points (%d skipped: %s), %d cells with %d tie cells, pitch %.3f x %.3f um" \
  [llength $groups] [expr {$spare_rows * $spare_columns}] [llength $skipped] [join $skipped ,] \
  $spare_count [llength $groups] [expr {$pitch_x / double($micron)}] [expr {$pitch_y / double($micron)}]]
puts [format "spare share %.2f%% of %d standard cells without taps, ties excluded" \
  [expr {100.0 * $spare_count / $standard_cells}] $standard_cells]
puts [format "largest distance from a row to a group centre %.2f um at (%.2f, %.2f), bound %.1f um" \
  [expr {$largest / double($micron)}] [expr {[lindex $largest_at 0] / double($micron)}] \
  [expr {[lindex $largest_at 1] / double($micron)}] $spare_distance]
if {$largest > $spare_distance * $micron} { error "spare groups leave rows beyond $spare_distance um" }

source flow/save.tcl
