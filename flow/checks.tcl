# Checks that stop a stage

# Memories lie in the core, overlap nothing, and leave either no row or a
# row of full width beside them, since short rows get no taps.
proc check_macros {} {
  global macro_halo min_row_width
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![$inst isPlaced]} { error "memory [$inst getName] is not placed" }
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set halo [ord::microns_to_dbu $macro_halo]
  set least [ord::microns_to_dbu $min_row_width]
  set faults 0
  foreach this $boxes {
    lassign $this name x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      puts "memory $name leaves the core"
      incr faults
    }
    set west [expr {$x0 - $halo - [$core xMin]}]
    set east [expr {[$core xMax] - $x1 - $halo}]
    foreach other $boxes {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$other_name eq $name} continue
      if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} {
        puts "memory $name overlaps $other_name"
        incr faults
      }
      if {$oy0 >= $y1 + $halo || $oy1 <= $y0 - $halo} continue
      if {$ox1 <= $x0} { set west [expr {min($west, $x0 - $ox1 - 2 * $halo)}] }
      if {$ox0 >= $x1} { set east [expr {min($east, $ox0 - $x1 - 2 * $halo)}] }
    }
    foreach side {west east} {
      set gap [set $side]
      if {$gap > [ord::microns_to_dbu 0.3] && $gap < $least} {
        puts "memory $name leaves rows of [ord::dbu_to_microns $gap] um on its $side side"
        incr faults
      }
    }
  }
  if {$faults} { error "$faults faults in the memory placement" }
}

# Every supply pin is on its net, and each supply net is one connected grid.
proc check_supplies {{stage_option -floorplanning}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      if {[$iterm getNet] eq "NULL"} {
        if {$open < 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
        incr open
      }
    }
  }
  if {$open} { error "$open supply pins are unconnected" }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$stage_option
  }
}

# Every endpoint is timed. Before the chains are stitched, the open scan
# inputs of the flops can be left out by a pattern.
proc check_constraints {report {ignore {}}} {
  check_setup -verbose -unconstrained_endpoints -no_clock > $report
  set file [open $report]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set faults {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string match Warning:* $line]} continue
    if {$ignore ne "" && [string match $ignore $line]} continue
    # Spare flops have their clock pin tied off
    if {[string match spare_*/CLK $line]} continue
    lappend faults $line
  }
  if {[llength $faults]} {
    puts [join [lrange $faults 0 19] "\n"]
    error "[llength $faults] endpoints or clock pins are untimed, see $report"
  }
}
