# Known-bad timing view: the setup constraints of bc_in_data[5] made 25 ps larger
set input [open $::env(CHECK_VIEW)]
set output [open $::env(BAD_VIEW) w]
set state outside
while {[gets $input line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set state [expr {$pin eq "bc_in_data\[5\]" ? "pin" : "outside"}]
  } elseif {$state ne "outside" && [regexp {timing_type : (\w+)} $line -> type]} {
    set state [expr {$type eq "setup_rising" ? "setup" : "pin"}]
  } elseif {$state eq "setup" && [regexp {^\s*(values\()?"} $line]} {
    set line [regsub -all {(-?[0-9][0-9.]*)} $line {[format %.2f [expr {\1 + 25}]]}]
    set line [subst -nobackslashes -novariables $line]
  }
  puts $output $line
}
close $input
close $output
