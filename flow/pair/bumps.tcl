# Bump points on M9, printed as the sign-off file's power sources when run
# alone (FLOW_SETTINGS names a revision's pair settings)

if {![info exists chip_strap_width]} {
  if {![info exists ::env(FLOW_SETTINGS)]} {
    set ::env(FLOW_SETTINGS) [file join [file dirname [info script]] settings.tcl]
  }
  source $::env(FLOW_SETTINGS)
}

# {net x y} of every M9 point under a bump pad, on each strap of the bump's
# net that lies wholly under the pad, at the pad's centre and 6 um above and
# below it
proc bump_points {die_x1 die_y1} {
  global bump_pitch_x bump_pitch_y bump_pad chip_strap_width chip_strap_spacing m9_offset
  set strap_pitch [expr {2 * ($chip_strap_width + $chip_strap_spacing)}]
  set reach [expr {($bump_pad - $chip_strap_width) / 2}]
  set points {}
  for {set row 0} {($row + 0.5) * $bump_pitch_y < $die_y1} {incr row} {
    for {set column 0} {($column + 0.5) * $bump_pitch_x < $die_x1} {incr column} {
      set x [expr {($column + 0.5) * $bump_pitch_x}]
      set y [expr {($row + 0.5) * $bump_pitch_y}]
      set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      set first [expr {$m9_offset + ($net eq "VSS" ? $strap_pitch / 2 : 0)}]
      for {set strap $first} {$strap < $die_x1} {set strap [expr {$strap + $strap_pitch}]} {
        if {abs($strap - $x) > $reach} continue
        foreach step {-6 0 6} {
          lappend points [list $net [format %.3f $strap] [format %.3f [expr {$y + $step}]]]
        }
      }
    }
  }
  return $points
}

if {[info script] eq $::argv0} {
  set die_x1 [expr {2 * $block_width}]
  set die_y1 $block_height
  foreach net {VDD VSS} {
    set text [lmap point [bump_points $die_x1 $die_y1] {
      if {[lindex $point 0] ne $net} continue
      format {["M9", %s, %s]} {*}[lrange $point 1 2]
    }]
    puts "sources.$net = \[[join $text {, }]\]"
  }
}
