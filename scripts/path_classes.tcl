# Worst setup slack of each class of paths that the 1.2 GHz closure reads,
# on one stage database (layout tool; STAGE_INPUT, STAGE_SDC, STAGE_CORNERS as
# in a flow stage, CLASS_SPEF for a routed stage). Prints one CLASS line a
# class; a class with no path fails.

# After the tree, port budgets count from the built tree's mean arrival,
# so the flag is set before the constraints are read.
if {[info exists ::env(CLASS_SPEF)]} { set ::clock_tree_built 1 }
source flow/load.tcl
source flow/constraints.tcl
if {[info exists ::env(CLASS_SPEF)]} {
  set_propagated_clock [all_clocks]
  read_spef $::env(CLASS_SPEF)
} else {
  estimate_parasitics -placement
}

set memories [get_cells -hierarchical -filter "ref_name =~ fake*"]
set classes [list \
  "requantization partial products" [list -to [get_cells -hierarchical u_mlp.u_requant.partial*]] \
  "weight row to MAC array" [list -to [get_cells -hierarchical {u_mlp.u_mac_array.weight* u_mlp.u_mac_array.product*}]] \
  "MAC accumulators" [list -to [get_cells -hierarchical {u_mlp.u_mac_array.accumulator* u_mlp.u_mac_array.hold*}]] \
  "gather" [list -to [get_cells -hierarchical u_gather.*]] \
  "fill counters" [list -to [get_cells -hierarchical u_fill.*]] \
  "ball query" [list -to [get_cells -hierarchical u_ball_query.*]] \
  "chain ports in" [list -from [get_ports {bc_in_* rc_in_*}]] \
  "chain ports out" [list -to [get_ports {bc_out_* rc_out_*}]] \
  "ring ports" [list -through [get_ports {cr_in_* cr_out_*}]] \
  "SRAM outputs" [list -from $memories] \
  "SRAM inputs" [list -to $memories] \
]

set faults 0
foreach {name selection} $classes {
  with_output_to_variable text [list report_checks -path_delay max {*}$selection -group_path_count 1 -format end -digits 1]
  set worst ""
  set endpoint ""
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+).*\s([-0-9.]+) \((MET|VIOLATED)\)$} $line -> pin slack]} {
      if {$worst eq "" || $slack < $worst} { set worst $slack; set endpoint $pin }
    }
  }
  if {$worst eq ""} { puts "CLASS FAULT no path in class $name"; incr faults; continue }
  puts [format "CLASS %-34s %7.1f ps  at %s" $name $worst $endpoint]
}
if {$faults} { error "$faults classes without a path" }
