# Floorplan and scan targets of the layout and the flow's settings

source $::env(FLOW_SETTINGS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

set faults 0
proc fault {text} {
  global faults
  puts "FAULT $text"
  incr faults
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Settings
# Signals on M1 to M7, pins on M4 and M6, the block's supply pins on M7.
set allowed_layers {M1 M2 M3 M4 M5 M6 M7}
foreach name {signal_layers clock_layers} {
  lassign [split [set $name] -] low high
  if {[lsearch $allowed_layers $low] < 0 || [lsearch $allowed_layers $high] < 0} {
    fault "$name $low-$high leaves M1 to M7"
  }
}
if {$supply_pin_layer ne "M7"} { fault "supply pins on $supply_pin_layer, not M7" }

# Floorplan targets by starting utilization. At 0.54 the die is sized from
# the cell area, so the floorplan lands within a point of it. At 0.70 the
# chip fixes the die, and utilization follows synthesis inside two points
# (about 470 um2 of cells in the 108.432 x 218.16 um core).
set floorplan_targets {
  0.54 {outline {} band 0.01}
  0.70 {outline {110.592 221.184} band 0.02}
}
set target {}
foreach {utilization values} $floorplan_targets {
  if {abs($start_utilization - $utilization) < 1e-6} {
    set target [dict merge [dict create utilization $utilization] $values]
  }
}
if {$target eq {}} {
  fault "start utilization $start_utilization has no floorplan target"
} elseif {[dict get $target outline] ne {}} {
  lassign [dict get $target outline] outline_width outline_height
  if {abs($die_width - $outline_width) > 1e-6 || abs($die_height - $outline_height) > 1e-6} {
    fault "settings give a die of $die_width x $die_height um, not the chip's $outline_width x $outline_height um"
  }
}

# Starting utilization, from the floorplan before scan and taps
proc cell_area {block} {
  set standard 0.0
  set memory 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set memory [expr {$memory + $area}]
    } elseif {[$master getType] eq "CORE"} {
      set standard [expr {$standard + $area}]
    }
  }
  list $standard $memory
}

read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set floorplan_only [info exists ::env(CHECK_FLOORPLAN)]

if {$floorplan_only} {
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  lassign [cell_area $block] standard memory
  set start [expr {($standard + $memory) / $core_area}]
  puts [format "start utilization %.3f (cells %.0f um2, memories %.0f um2, core %.0f um2)" $start $standard $memory $core_area]
  if {$target ne {}} {
    set wanted [dict get $target utilization]
    set band [dict get $target band]
    if {abs($start - $wanted) > $band + 1e-9} {
      fault [format "start utilization %.3f, outside %.2f +- %.2f" $start $wanted $band]
    }
  }
}

# Outline: a rectangle whose width is half its height
set ratio [expr {double([$core dx]) / [$core dy]}]
puts [format "core %.3f x %.3f um, width/height %.4f" [microns [$core dx]] [microns [$core dy]] $ratio]
if {abs($ratio - 0.5) > 0.005} { fault [format "core width/height %.4f, not 0.5" $ratio] }
if {2 * [$die dx] != [$die dy]} {
  fault [format "die %.3f x %.3f um, not exactly 1:2" [microns [$die dx]] [microns [$die dy]]]
}
puts [format "die %.3f x %.3f um, settings %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]] $die_width $die_height]
if {[$die dx] != [ord::microns_to_dbu $die_width] || [$die dy] != [ord::microns_to_dbu $die_height]} {
  fault [format "die %.3f x %.3f um, not the settings' %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]] $die_width $die_height]
}

# Die width on the grid of the site and every vertical pitch up to M7, so
# that every instance of a row sits on the same tracks
proc gcd {a b} {
  while {$b} { lassign [list $b [expr {$a % $b}]] a b }
  return $a
}
set tech [ord::get_db_tech]
set grid [[lindex [[ord::get_db_block] getRows] 0] getSite]
set grid [$grid getWidth]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 7} continue
  if {[$layer getDirection] ne "VERTICAL"} continue
  set pitch [$layer getPitch]
  set grid [expr {$grid / [gcd $grid $pitch] * $pitch}]
}
puts [format "die width %.3f um, grid %.3f um" [microns [$die dx]] [microns $grid]]
if {[$die dx] % $grid != 0} {
  fault [format "die width %.3f um is not a multiple of %.3f um" [microns [$die dx]] [microns $grid]]
}

# Memories: inside the core, pin edge facing into the core, keep-out clear
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend memories $inst }
}
if {[llength $memories] != 7} { fault "[llength $memories] memories, not 7" }
set halo [ord::microns_to_dbu $macro_halo]
foreach inst $memories {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fault "memory $name leaves the core"
  }
  # Every memory of the kit has its pins on the west edge of its own outline
  set orientation [$inst getOrient]
  switch -- $orientation {
    R0 { set pin_side west }
    MY { set pin_side east }
    default { fault "memory $name in orientation $orientation"; continue }
  }
  set pin_x [expr {$pin_side eq "west" ? [$box xMin] : [$box xMax]}]
  if {$pin_x - [$core xMin] < $halo || [$core xMax] - $pin_x < $halo} {
    fault "memory $name has its pins against the core edge"
  }
  set keep_out [odb::Rect]
  $keep_out init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  set intruders 0
  foreach other [$block getInsts] {
    set master [$other getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || ![$other isPlaced]} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$keep_out xMax] && [$other_box xMax] > [$keep_out xMin] &&
        [$other_box yMin] < [$keep_out yMax] && [$other_box yMax] > [$keep_out yMin]} {
      incr intruders
    }
  }
  if {$intruders} { fault "$intruders cells inside the keep-out of $name" }
}

# Rows beside memories: none, or at least min_row_width wide. A gap of up to
# 0.3 um between keep-outs is an abutment and holds no row.
set least_row [ord::microns_to_dbu $min_row_width]
set abutment [ord::microns_to_dbu 0.3]
set narrowest {}
foreach inst $memories {
  set box [$inst getBBox]
  set west [expr {[$box xMin] - $halo - [$core xMin]}]
  set east [expr {[$core xMax] - [$box xMax] - $halo}]
  foreach other $memories {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] >= [$box yMax] + $halo || [$other_box yMax] <= [$box yMin] - $halo} continue
    if {[$other_box xMax] <= [$box xMin]} {
      set west [expr {min($west, [$box xMin] - [$other_box xMax] - 2 * $halo)}]
    }
    if {[$other_box xMin] >= [$box xMax]} {
      set east [expr {min($east, [$other_box xMin] - [$box xMax] - 2 * $halo)}]
    }
  }
  foreach side {west east} {
    set row [set $side]
    if {$row <= $abutment} continue
    if {$narrowest eq {} || $row < [lindex $narrowest 0]} {
      set narrowest [list $row [$inst getName] $side]
    }
    if {$row < $least_row} {
      fault [format "memory %s leaves a row of %.3f um on its %s side, under %.1f um" [$inst getName] [microns $row] $side $min_row_width]
    }
  }
}
if {$narrowest eq {}} {
  fault "no row beside any memory"
} else {
  lassign $narrowest row name side
  puts [format "narrowest row beside a memory %.3f um, %s of %s" [microns $row] $side $name]
}

# Pins: west and east partners at one height and layer, north pins on the north edge
proc pin_shape {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return {}
}

set north_ports {clk ring_clk rst_n ring_rst_n scan_en test_mode inst_id*}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ne "M7"} { fault "supply pin $name on $layer" }
      }
    }
    continue
  }
  set shape [pin_shape $bterm]
  if {$shape eq {}} {
    fault "port $name has no pin"
    continue
  }
  lassign $shape layer x0 y0 x1 y1
  if {$layer ni {M4 M6}} { fault "pin $name on $layer" }
  set north 0
  foreach pattern $north_ports {
    if {[string match $pattern $name]} { set north 1 }
  }
  if {$north} {
    # North pins sit on the top track inside the die, where the router reaches them
    if {[$die yMax] - $y1 > [ord::microns_to_dbu 0.1]} { fault "north pin $name is not on the north edge" }
  } elseif {[regexp {^(bc|rc|cr)_in_|^scan_in} $name]} {
    if {$x0 != [$die xMin]} { fault "west pin $name is not on the west edge" }
    regsub {_in} $name {_out} partner
    set partner_bterm [$block findBTerm $partner]
    if {$partner_bterm eq "NULL"} {
      fault "west pin $name has no east partner"
      continue
    }
    lassign [pin_shape $partner_bterm] partner_layer px0 py0 px1 py1
    if {$px1 != [$die xMax]} { fault "east pin $partner is not on the east edge" }
    if {$partner_layer ne $layer || $py0 != $y0 || $py1 != $y1} {
      fault "east pin $partner ($partner_layer [microns $py0]) does not match $name ($layer [microns $y0])"
    }
  } elseif {![regexp {^(bc|rc|cr)_out_|^scan_out} $name]} {
    fault "port $name belongs to no edge"
  }
}

# Scan chains: scan_in[i] through SI and QN to scan_out[i]
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set source [$driver getInst]
    set input [$source findITerm CLK]
    if {$input eq "NULL"} { set input [$source findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

set scan_flops 0
set plain_flops 0
if {$floorplan_only} {
  if {$faults} {
    puts "TARGETS FAIL: $faults faults"
    exit 1
  }
  puts "TARGETS PASS (floorplan)"
  exit 0
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} continue
  if {[string match SDFH* $master]} { incr scan_flops }
  if {[string match DFF* $master]} { incr plain_flops }
}
if {$plain_flops} { fault "$plain_flops flops are not scan flops" }

# Scan inputs and the scan output reachable from a net through buffers and
# inverters, since repair may have buffered a flop's output on any branch
proc scan_sinks {net} {
  set inputs {}
  set outputs {}
  set nets [list $net]
  for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach current $nets {
      foreach bterm [$current getBTerms] { lappend outputs [$bterm getName] }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
          lappend inputs $inst
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
          set output [$inst getFirstOutput]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend next_nets [$output getNet] }
        }
      }
    }
    set nets $next_nets
  }
  list $inputs $outputs
}

set visited 0
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set ended 0
  set wanted [expr {$chain == 7 ? "ring_clk" : "clk"}]
  while {$length <= $scan_flops} {
    lassign [scan_sinks $net] inputs outputs
    if {"scan_out\[$chain\]" in $outputs} {
      set ended 1
      break
    }
    if {[llength $inputs] != 1} {
      fault "chain $chain reaches [llength $inputs] scan inputs after $length flops, at net [$net getName]"
      break
    }
    set next [lindex $inputs 0]
    if {[info exists seen([$next getName])]} {
      fault "chain $chain meets [$next getName] a second time"
      break
    }
    set seen([$next getName]) $chain
    set clock [clock_port [$next findITerm CLK]]
    if {$clock ne $wanted} { fault "chain $chain holds [$next getName] on clock $clock" }
    incr length
    set last [$next getName]
    set net [[$next findITerm QN] getNet]
  }
  if {!$ended} { fault "chain $chain does not reach scan_out\[$chain\]" }
  if {[string match *first_stage* $last]} { fault "chain $chain ends on synchronizer stage $last" }
  lappend lengths $length
  incr visited $length
}
puts "chain lengths $lengths"
if {$visited != $scan_flops} { fault "chains hold $visited of $scan_flops scan flops" }
set core_lengths [lrange $lengths 0 6]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  fault "clk chains are unbalanced: $core_lengths"
}

# Routing: no signal wire above the top signal layer, read from the routes
# of the DEF's NETS section (supplies stand in SPECIALNETS)
set too_high 0
set file [open $::env(CHECK_DEF)]
set in_nets 0
while {[gets $file line] >= 0} {
  if {[regexp {^NETS } $line]} { set in_nets 1 } elseif {[regexp {^END NETS} $line]} { set in_nets 0 }
  if {$in_nets} { incr too_high [regexp -all {(ROUTED|NEW) M[89] } $line] }
}
close $file
if {$too_high} { fault "$too_high signal wire shapes on M8 or M9" }

if {$faults} {
  puts "TARGETS FAIL: $faults faults"
  exit 1
}
puts "TARGETS PASS"
