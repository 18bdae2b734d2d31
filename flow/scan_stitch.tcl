# Scan stitch by location
# Chains 0 to 6 hold the clk flops and chain 7 the ring_clk flops. Each chain
# runs from its scan_in pin on the west edge to its scan_out pin on the east
# edge, through columns of flops taken west to east and snaking up and down.

set block [ord::get_db_block]
set chain_count 8
set ring_chain 7
set column_width 12.0

# Clock port behind a flop, through clock gates, buffers and inverters
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set source [$driver getInst]
    set input [$source findITerm CLK]
    if {$input eq "NULL"} { set input [$source findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  set entry [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  switch -- $clock {
    clk { lappend core_flops $entry }
    ring_clk { lappend ring_flops $entry }
    default { error "scan flop [$inst getName] is clocked from '$clock'" }
  }
}

# Order along a snake of columns; each column alternates its direction
proc snake_order {flops} {
  global column_width
  set keyed {}
  foreach entry $flops {
    lassign $entry inst x y
    set column [expr {int(floor($x / $column_width))}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $entry]
  }
  lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }
}

# The clk flops are split into horizontal bands of equal count, one per chain
set chains [dict create]
set core_chains [expr {$chain_count - 1}]
set by_height [lsort -real -index 2 $core_flops]
set total [llength $by_height]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  dict set chains $chain [snake_order [lrange $by_height $first $last]]
}
dict set chains $ring_chain [snake_order $ring_flops]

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
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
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
  puts "scan chain $chain: [llength $flops] flops"
}
