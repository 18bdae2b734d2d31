# Known-bad netlist for the scan shift check: the scan inputs of the first
# two flops of chain 0 swapped, which takes the first flop off the chain
source $::env(FLOW_SETTINGS)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# First flop whose scan input is reached from a net through buffers, on any
# branch, since repair may have buffered a flop's output for its other loads
proc first_flop {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $inst }
        if {[regexp {^(BUF|HB|INV)} $master]} { lappend next_nets [[$inst getFirstOutput] getNet] }
      }
    }
    set nets $next_nets
  }
  error "no scan input behind [$net getName]"
}

set first [first_flop [[$block findBTerm {scan_in[0]}] getNet]]
set second [first_flop [[$first findITerm QN] getNet]]
set first_input [$first findITerm SI]
set second_input [$second findITerm SI]
set first_net [$first_input getNet]
set second_net [$second_input getNet]
$first_input disconnect
$second_input disconnect
$first_input connect $second_net
$second_input connect $first_net
puts "swapped the scan inputs of [$first getName] and [$second getName]"

set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical_cells [$master getName] }
  }
}
write_verilog -remove_cells $physical_cells $::env(BAD_NETLIST)
