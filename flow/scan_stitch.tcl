# Scan stitch in clock order, once the clock tree stands

# A shift from a flop on an early leaf of the tree into one on a later leaf
# misses hold at the fast corner. With chains stitched by placement alone,
# a third of all shifts did, and took 8,000 hold buffers. So each chain
# visits the leaves of the tree from the latest mean arrival to the
# earliest, and the flops of one leaf by nearest neighbour, where the skew
# between them is a few ps.

set block [ord::get_db_block]
set chain_count 8
set ring_chain 7

# Clock port behind a flop, through clock gates, buffers and inverters
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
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

# Every flop with its leaf net, place and clock arrival at the hold corner
set hold_corner [lindex $corners end]
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set clock [clock_port $clock_pin]
  set pin [get_pins [string map {\\ ""} [$inst getName]]/CLK]
  set arrival [lindex [clock_arrival $pin $clock $hold_corner] 1]
  if {$arrival eq ""} { error "no clock arrival at [$inst getName]" }
  lassign [$inst getLocation] x y
  set entry [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [[$clock_pin getNet] getName] $arrival]
  switch -- $clock {
    clk { lappend core_flops $entry }
    ring_clk { lappend ring_flops $entry }
    default { error "scan flop [$inst getName] is clocked from '$clock'" }
  }
}

# Leaves go from the latest mean arrival to the earliest. Within a leaf, each
# flop is followed by the nearest one left.
proc clock_order {flops} {
  set leaves [dict create]
  foreach entry $flops { dict lappend leaves [lindex $entry 3] $entry }
  set ranked {}
  dict for {leaf members} $leaves {
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $members { lindex $entry 4 }]] / [llength $members]}]
    lappend ranked [list $mean $leaf]
  }
  set order {}
  set x 0.0
  set y 0.0
  foreach item [lsort -real -decreasing -index 0 $ranked] {
    set left [dict get $leaves [lindex $item 1]]
    while {[llength $left]} {
      set best 0
      set best_distance inf
      set index 0
      foreach entry $left {
        set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set entry [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $entry
      lassign $entry inst x y
    }
  }
  return $order
}

# Chains 0 to 6 by bands of height, chain 7 for ring_clk
set chains [dict create]
set core_chains [expr {$chain_count - 1}]
set by_height [lsort -real -index 2 $core_flops]
set total [llength $by_height]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  dict set chains $chain [clock_order [lrange $by_height $first $last]]
}
dict set chains $ring_chain [clock_order $ring_flops]

# A chain must not end on the first stage of a synchronizer
dict for {chain flops} $chains {
  set last [llength $flops]
  while {[incr last -1] >= 0 && [string match *first_stage* [[lindex $flops $last 0] getName]]} {}
  set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
  dict set chains $chain $flops
}

# Connect scan_in, each QN to the next SI, and the last QN to scan_out
dict for {chain flops} $chains {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach entry $flops {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low through a port buffer, which now takes the chain
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$out_net getFirstOutput]
  set buffer [$driver getInst]
  set buffer_input [$buffer findITerm A]
  if {$buffer_input eq "NULL"} {
    error "scan_out\[$chain\] is driven by [[$buffer getMaster] getName], not by a buffer"
  }
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous
  if {[llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  set leaf_changes 0
  set leaf ""
  foreach entry $flops {
    if {[lindex $entry 3] ne $leaf} { incr leaf_changes }
    set leaf [lindex $entry 3]
  }
  puts "scan chain $chain: [llength $flops] flops on $leaf_changes leaves"
}
