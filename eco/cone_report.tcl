# Worst setup path at SS and hold path at FF through the cells of the patch,
# one mode a run, on the final database and its extracted wires

set ::clock_tree_built 1
source flow/load.tcl
source flow/constraints.tcl
set_propagated_clock [all_clocks]
read_spef [file rootname $::env(STAGE_INPUT)].spef

set mode [file rootname [file tail $::env(STAGE_SDC)]]
set file [open $::env(ECO_CELLS)]
set names [split [string trim [read $file]] "\n"]
close $file
set pins {}
foreach name $names {
  foreach pin [get_pins -quiet -of_objects [get_cells [string map {\\ ""} $name]] -filter "direction == output"] { lappend pins $pin }
}
if {![llength $pins]} { error "no output pin of the [llength $names] patch cells" }

set out $::env(STAGE_OUTPUT)
foreach {corner side} {slow max fast min} {
  report_checks -corner $corner -path_delay $side -through $pins -group_path_count 5 -sort_by_slack -digits 1 > ${out}_${corner}_$side.txt
  with_output_to_variable text [list report_checks -corner $corner -path_delay $side -through $pins -format end -digits 1]
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)$} $line -> required actual slack]} {
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
  }
  if {$worst eq ""} { error "no $side path through the patch at $corner" }
  puts "CONE $mode $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst"
}
