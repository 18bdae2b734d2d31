# Final-stage timing of one mode at SS and FF, on the final database and its
# extracted wires (1.2 GHz grade; make runs it once a mode)

set ::clock_tree_built 1
source flow/load.tcl
source flow/constraints.tcl
set_propagated_clock [all_clocks]
read_spef [file rootname $::env(STAGE_INPUT)].spef

# Worst slack of one side at one corner: the least slack among the endpoint
# lines of every path group; a report with none fails the stage.
proc worst_of {corner side} {
  with_output_to_variable text [list report_checks -corner $corner -path_delay $side -group_path_count 1 -format end -digits 1]
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)$} $line -> required actual slack]} {
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
  }
  if {$worst eq ""} { error "no $side slack at $corner in:\n$text" }
  return $worst
}

set mode [file rootname [file tail $::env(STAGE_SDC)]]
set out $::env(STAGE_OUTPUT)
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > ${out}_${corner}_paths.txt
  report_checks -corner $corner -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > ${out}_${corner}_hold.txt
  puts "MODE $mode $corner setup [worst_of $corner max] hold [worst_of $corner min]"
}
