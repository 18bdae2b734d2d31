# Known-bad hand-off SDC: the setup delay of bc_in_data[5] made 5 ps larger
# (tclsh late_input_delay.tcl GOOD_SDC BAD_SDC)
lassign $argv good_file bad_file
set input [open $good_file]
set output [open $bad_file w]
set changed 0
while {[gets $input line] >= 0} {
  if {[regexp {^set_input_delay (\S+)( .* -max .*\[get_ports \{bc_in_data\[5\]\}\])$} $line -> delay rest]} {
    set line "set_input_delay [format %.4f [expr {$delay + 5}]]$rest"
    incr changed
  }
  puts $output $line
}
close $input
close $output
if {$changed != 1} {
  puts stderr "late_input_delay: $changed setup delays of bc_in_data\[5\] found in $good_file, not one"
  exit 1
}
