# ECO stage 1: the functional patch of revision eco1 on the routed release

# The patch (ECO_PATCH) comes from eco/netlist_diff.py. Every start cell is
# locked while the new cells are legalized, and keeps its place, size and
# wires. Cells that drive nothing once the points take their new cones go.

set ::clock_tree_built 1
source flow/load.tcl
source flow/constraints.tcl
set_propagated_clock [all_clocks]
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set stage [file rootname $::env(STAGE_OUTPUT)]

# Target density of the bins into which the new cells spread
set eco_density 0.7

# Start cells and their placement status
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
global_route -start_incremental
set changed_nets [dict create]

# New nets and cells
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} { error "net $name exists already" }
  odb::dbNet_create $block $name
}
foreach cell $eco_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  odb::dbInst_create $block $master $name
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "no net $name in the routed block" }
  return $net
}

proc find_pin {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { error "no instance $inst_name in the routed block" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "$inst_name has no pin $pin" }
  return $iterm
}

foreach connection $eco_connections {
  lassign $connection inst pin net
  [find_pin $inst $pin] connect [find_net $net]
  dict set changed_nets $net 1
}

# Points: each pin leaves its old net for its new cone
set touched {}
foreach point $eco_points {
  lassign $point inst pin net
  set iterm [find_pin $inst $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [find_net $net]
  if {$old ne "NULL"} { lappend touched [$old getName] }
  dict set changed_nets $net 1
  puts "point $inst/$pin: [expr {$old eq "NULL" ? "unconnected" : [$old getName]}] -> $net"
}

# Dead logic: a combinational cell or buffer whose outputs reach no pin or
# port goes, and so in turn may its drivers. Registers, macros, clock gates
# and clock-tree cells stay whatever they drive.
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
  set name [$master getName]
  if {[regexp {^(SDF|DFF|ICG|TAPCELL|FILLER|DECAP)} $name]} { return 0 }
  if {[string match clk* [$inst getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { return 0 }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { return 0 }
    }
  }
  return 1
}

set removed {}
set worklist $touched
while {[llength $worklist]} {
  set net [$block findNet [lindex $worklist 0]]
  set worklist [lrange $worklist 1 end]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![removable $inst]} continue
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} { lappend inputs $pin_net } else { lappend outputs $pin_net }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { $iterm disconnect }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach output $outputs {
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} { odb::dbNet_destroy $output }
  }
  foreach input $inputs {
    lappend worklist [$input getName]
    dict set changed_nets [$input getName] 1
  }
}
puts "removed [llength $removed] cells that drive nothing"

# Places: each new cell at the mean of the placed pins on its nets, in a few
# rounds, since a cell among new cells only learns its place from theirs
proc pin_location {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] eq "NONE"} { return {} }
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]
}

proc place_near_nets {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      set location [pin_location $other]
      if {[llength $location]} {
        lappend xs [lindex $location 0]
        lappend ys [lindex $location 1]
      }
    }
  }
  if {![llength $xs]} { return 0 }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return 1
}

set new_insts [lmap cell $eco_cells { $block findInst [lindex $cell 0] }]
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_insts { place_near_nets $inst }
}
foreach inst $new_insts {
  if {[$inst getPlacementStatus] eq "NONE"} { error "no place for [$inst getName]" }
}

# Scan chains from scan_in through SI and QN, with buffers and inverters on
# the way, as checks/scan_chains.tcl follows them
proc next_scan_pins {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $iterm]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
          set output [[$iterm getInst] getFirstOutput]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend next_nets [$output getNet] }
        }
      }
    }
    set nets $next_nets
  }
  return $found
}

set chain_of [dict create]
set chain_lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while 1 {
    set found [next_scan_pins $net]
    if {[llength $found] != 1} { error "chain $chain branches or stops after $length flops" }
    lassign [lindex $found 0] kind target
    if {$kind eq "port"} break
    set flop [$target getInst]
    dict set chain_of [$flop getName] $chain
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  lappend chain_lengths $length
}
puts "chain lengths before the patch $chain_lengths"

# Clock leaf of a flop: the net at its CLK pin, if its path to clk runs
# through buffers and inverters only
proc ungated_leaf {flop} {
  set leaf [[$flop findITerm CLK] getNet]
  set net $leaf
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} { return $leaf }
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set source [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$source getMaster] getName]]} { return "" }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

# New flops: each hangs on the ungated leaf of the nearest flop that sits in
# one of the shortest clk chains, takes that flop's scan enable, and follows
# it in its chain
set scan_enable [[$block findBTerm scan_en] getNet]
set added_flops {}
foreach flop_entry $eco_flops {
  lassign $flop_entry name master_name d_net qn_net
  set flop [odb::dbInst_create $block [$db findMaster $master_name] $name]
  [$flop findITerm D] connect [find_net $d_net]
  [$flop findITerm QN] connect [find_net $qn_net]
  if {![place_near_nets $flop]} { error "no place for flop $name" }
  lassign [$flop getLocation] x y

  set shortest [tcl::mathfunc::min {*}[lrange $chain_lengths 0 6]]
  set best ""
  set best_distance 0
  dict for {other chain} $chain_of {
    if {$chain > 6 || [lindex $chain_lengths $chain] != $shortest} continue
    set candidate [$block findInst $other]
    if {[ungated_leaf $candidate] eq ""} continue
    lassign [$candidate getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no ungated flop in a short chain for $name" }
  set chain [dict get $chain_of [$best getName]]
  [$flop findITerm CLK] connect [ungated_leaf $best]
  [$flop findITerm SE] connect [[$best findITerm SE] getNet]

  # The pin that follows the neighbour in its chain now follows the new flop
  set next [lindex [next_scan_pins [[$best findITerm QN] getNet]] 0]
  lassign $next kind target
  if {$kind eq "port"} {
    error "neighbour [$best getName] ends chain $chain; stitching there is not handled"
  }
  set scan_input [$target getNet]
  foreach net_name [list $d_net $qn_net [[[$flop findITerm CLK] getNet] getName] [[[$flop findITerm SE] getNet] getName] [$scan_input getName]] {
    dict set changed_nets $net_name 1
  }
  $target disconnect
  [$flop findITerm SI] connect $scan_input
  $target connect [find_net $qn_net]
  dict set chain_of $name $chain
  lset chain_lengths $chain [expr {[lindex $chain_lengths $chain] + 1}]
  lappend added_flops $name
  puts "flop $name: clock [[[$flop findITerm CLK] getNet] getName] of [$best getName], chain $chain after it, [format %.1f [ord::dbu_to_microns $best_distance]] um away"
  lappend new_insts $flop
}
puts "chain lengths after the patch $chain_lengths"

# Supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Places for the new cells alone. The cones of many points share their pins'
# mean, where the release leaves few free sites, so the placer first spreads
# the new cells from there over the free sites around, with every start cell
# fixed, and the legalizer then puts them on sites.
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} { $inst setPlacementStatus FIRM }
}
global_placement -skip_initial_place -incremental -density $eco_density
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} { $inst setPlacementStatus [dict get $start_status $name] }
}
check_placement

# Routes of the changed nets are made anew, and only those
set rerouted {}
dict for {name _} $changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  lappend rerouted $name
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
lassign $detail_layers bottom_layer top_layer
# A call that stops with violations left is followed by up to two more,
# which go on from its wires
for {set call 0} {$call < 3} {incr call} {
  detailed_route -output_drc ${stage}_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  if {[file size ${stage}_drc.rpt] == 0} break
}
filler_placement $fill_cells
check_placement
source flow/checks.tcl
check_supplies {}

# Patch record: what the frozen check's except and the goals are made from
set record [open ${stage}_patch.txt w]
puts $record "cells added [expr {[llength $new_insts]}]"
puts $record "cells removed [llength $removed]"
puts $record "points [llength $eco_points]"
puts $record "nets rerouted [llength $rerouted]"
puts $record "flops added [join $added_flops { }]"
foreach name [lsort $removed] { puts $record "removed $name" }
foreach inst $new_insts { puts $record "added [$inst getName] [[$inst getMaster] getName]" }
foreach name [lsort $rerouted] { puts $record "rerouted $name" }
close $record
set cells_file [open ${stage}_eco_cells.txt w]
foreach inst $new_insts { puts $cells_file [$inst getName] }
close $cells_file

source flow/save.tcl
source flow/extract.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > ${stage}_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end -digits 1 > ${stage}_hold.txt
