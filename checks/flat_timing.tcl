# Flat timing of the pair across the shared edge

source $::env(FLOW_SETTINGS)
set_thread_count $thread_count
set out $::env(FLAT_OUT)
set skew $::env(FLAT_SKEW)
set tag $::env(FLAT_TAG)

# Libraries at both corners; the memories have one view for all
define_corners slow fast
foreach corner {slow fast} {
  set memory_libs [lmap name {fakeram_256x128 fakeregfile_128x64 fakeram7_64x256} { string cat $lib_dir/$name.lib }]
  foreach lib [concat [set ${corner}_libs] $memory_libs] { read_liberty -corner $corner $lib }
}

# Netlists, linked from Liberty alone so that the blocks keep their hierarchy
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_PAIR_NETLIST)
link_design -hier pastelle_pair

# Constraints: the pair's ports and clocks, then the block's own exceptions
# and memory derates. The port budgets find the port registers inside both
# instances here.
set ::clock_tree_built 1
read_sdc constraints/pair_func.sdc
source constraints/common.sdc
set_propagated_clock [all_clocks]

# Parasitics of the pair's own nets, and of each instance from the block's
# hand-off SPEF of each corner
read_spef $::env(FLAT_PAIR_SPEF)
foreach {corner tag} {slow SS fast FF} {
  foreach inst {u_west u_east} {
    read_spef -corner $corner -path $inst $::env(FLAT_BLOCK_SPEF_$tag)
  }
}

report_parasitic_annotation

# Shared edge: every chain bit that enters u_east from u_west
set edge_pins [get_pins {u_east/bc_in_* u_east/rc_in_* u_east/cr_in_* u_east/scan_in*}]
puts "edge pins [llength $edge_pins]"

# Worst slack, endpoints and failing endpoints of the paths that one
# report_checks option selects, for one side and corner
proc path_slack {side corner option objects} {
  with_output_to_variable text {
    report_checks $option $objects -path_delay $side -scenes $corner -format end \
      -group_path_count 100000 -endpoint_path_count 1 -digits 2
  }
  set worst ""
  set ends 0
  set failing 0
  foreach line [split $text "\n"] {
    set numbers [lsearch -all -inline -regexp [lrange $line 1 end] {^-?[0-9]+\.[0-9]+$}]
    if {[llength $numbers] != 3} continue
    set slack [lindex $numbers end]
    incr ends
    if {$slack < 0} { incr failing }
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  list $worst $ends $failing
}

set faults 0
proc judge {case} {
  global faults edge_pins
  foreach {side corner label} {max slow "setup SS" min slow "hold SS" min fast "hold FF"} {
    lassign [path_slack $side $corner -through $edge_pins] worst ends failing
    if {$worst eq ""} {
      puts "edge $label $case: no path found"
      incr faults
      continue
    }
    puts [format "edge %-9s %-12s worst %+7.2f ps over %d endpoints, %d failing" $label $case $worst $ends $failing]
    if {$failing} { incr faults }
  }
}

# Clocks as built: both instances' clock pins arrive together
foreach clock {clk ring_clk} {
  foreach corner {slow fast} {
    set arrivals [lmap inst {u_west u_east} {
      with_output_to_variable text [list report_arrival -scene $corner -digits 1 $inst/$clock]
      regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late
      set late
    }]
    puts [format "clock %-8s %-5s u_west %6.1f u_east %6.1f ps" $clock $corner {*}$arrivals]
  }
}
judge "as built"

# The pair's own west inputs and east outputs, against the mean arrival at
# the port registers inside the instances; shown, not judged
foreach {side corner label} {max slow "setup SS" min fast "hold FF"} {
  foreach {way option objects} [list inputs -from [all_inputs] outputs -to [all_outputs]] {
    lassign [path_slack $side $corner $option $objects] worst ends failing
    puts [format "ports %-9s %-12s worst %+7.2f ps over %d endpoints" $label $way $worst $ends]
  }
}

# Stated skew between the instances: u_east's clocks run FLAT_SKEW ps after
# u_west's, then as far before. A generated clock on the first cells of each
# of u_east's clock trees shifts the edges behind them.
foreach sign {+ -} {
  set shift [expr "${sign}$skew"]
  foreach clock {clk ring_clk} {
    set roots [get_pins -of_objects [get_nets u_east/$clock] -filter "direction == input"]
    create_generated_clock -name ${clock}_east -source [get_ports $clock] -master_clock $clock \
      -edges {1 2 3} -edge_shift [list $shift $shift $shift] $roots
    set_clock_uncertainty -setup 28 [get_clocks ${clock}_east]
    set_clock_uncertainty -hold 8 [get_clocks ${clock}_east]

    # A late u_east captures at the shifted edge of the next cycle, not the one
    # just after launch.
    if {$shift > 0} { set_multicycle_path -setup 2 -from [get_clocks $clock] -to [get_clocks ${clock}_east] }
  }
  set_propagated_clock [all_clocks]
  judge "u_east ${sign}${skew} ps"

  # The worst edge paths with u_east late, for the run record
  if {$sign eq "+"} {
    report_checks -through $edge_pins -path_delay min -scenes fast -group_path_count 5 \
      -format full_clock_expanded -fields {slew capacitance} -digits 1 > $out/edge_hold_${tag}.txt
  }
  foreach clock {clk ring_clk} { delete_generated_clock [get_clocks ${clock}_east] }
}

if {$faults} {
  puts "FLAT TIMING FAIL: $faults cases with edge paths under 0 ps"
  exit 1
}
puts "FLAT TIMING PASS"
