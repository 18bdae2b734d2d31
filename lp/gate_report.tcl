# Memory clock gates: enable slack, clock arrivals and the macros' skew
# against the registers that launch their inputs. At placement the clocks
# are ideal and each gate's clock pin is taken early by the margin that the
# tree will cost it; on later stages the built tree is timed.

source flow/load.tcl
source flow/constraints.tcl

set stage [file rootname [file tail $::env(STAGE_INPUT)]]
set spef [file rootname $::env(STAGE_INPUT)].spef
set placed [string match *_place $stage]
set gates {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[regexp {^u_(coord|feature|index)_mem\..*clock_gate\.u_icg$|^u_mlp\.g_weights.*clock_gate\.u_icg$} $name]} { lappend gates $name }
}
set gates [lsort $gates]
set gate_pins [get_pins [lmap gate $gates { string cat $gate /CLK }]]
if {[llength $gates] != 8} { error "expected 8 memory clock gates, found [llength $gates]" }

if {$placed} {
  estimate_parasitics -placement
  set margin $memory_gate_margin
  if {[info exists ::env(MEMORY_GATE_MARGIN)]} { set margin $::env(MEMORY_GATE_MARGIN) }
  set_clock_latency $margin [get_clocks clk]
  set_clock_latency 0 $gate_pins
} else {
  set ::clock_tree_built 1
  read_sdc $::env(STAGE_SDC)
  set_propagated_clock [all_clocks]
  if {[file exists $spef]} { read_spef $spef } else { estimate_parasitics -placement }
}

proc arrival {pin corner} {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {$arrival eq ""} { error "no clock arrival at $pin" }
  return $arrival
}

# Worst slack of the paths that end at a pin, on one side
proc end_slack {pins side} {
  set worst inf
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

puts [format "GATE %-8s %-48s %9s %9s %9s %9s %9s %9s %9s %9s" stage gate enable_ps ce_ps gate_clk macro_clk to_leaf launch_clk skew_ps hold_ps]
foreach gate $gates {
  set enable_pin [get_pins $gate/ENA]
  set enable_slack [end_slack $enable_pin max]
  set gclk [get_nets -of_objects [get_pins $gate/GCLK]]

  # The macro pin behind the gate, through the buffers of the tree
  set macro_pin ""
  set net $gclk
  for {set depth 0} {$depth < 8 && $macro_pin eq ""} {incr depth} {
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[string match *u_macro [get_full_name $cell]]} { set macro_pin $pin; break }
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
  if {$macro_pin eq ""} { error "no macro clock pin behind $gate" }
  set macro [get_cells -of_objects $macro_pin]

  # The macro's own enable pin, as before the gate
  set port [expr {[string match *read_clock* $gate] ? "ren_in" : [string match *write_clock* $gate] ? "wen_in" : "ce_in"}]
  set ce_slack [end_slack [get_pins [get_full_name $macro]/$port] max]

  if {$placed} {
    puts [format "GATE %-8s %-48s %9.1f %9.1f %9s %9s %9s %9s %9s %9s" $stage $gate $enable_slack $ce_slack - - - - - -]
    continue
  }

  # Registers that launch the macro's inputs, and hold at those inputs
  set gate_clock [get_property [get_pins $gate/CLK] arrival_max_rise]
  set macro_clock [get_property $macro_pin arrival_max_rise]
  set inputs [get_pins -of_objects $macro -filter "direction == input && is_clock == 0"]
  set launch {}
  foreach path [find_timing_paths -to $inputs -group_path_count 200 -endpoint_path_count 1 -path_delay max] {
    set start [get_property $path startpoint]
    set clock_pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $start] -filter "is_clock == 1"]
    if {[llength $clock_pin]} { lappend launch [get_property [lindex $clock_pin 0] arrival_max_rise] }
  }
  if {![llength $launch]} { error "no launching register found for $macro" }
  set launch [lsort -real $launch]
  set skew [expr {$macro_clock - [lindex $launch 0]}]
  if {abs($macro_clock - [lindex $launch end]) > abs($skew)} { set skew [expr {$macro_clock - [lindex $launch end]}] }
  puts [format "GATE %-8s %-48s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $stage $gate $enable_slack $ce_slack $gate_clock $macro_clock \
    [expr {$macro_clock - $gate_clock}] [lindex $launch end] $skew [end_slack $inputs min]]
}
