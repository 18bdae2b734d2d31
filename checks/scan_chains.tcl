# Scan chain lengths and inversions of the routed layout, as plusargs for the shift bench

source $::env(FLOW_SETTINGS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

set scan_flops 0
# Spare flops are in no chain
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { incr scan_flops }
}

# Scan inputs and ports behind a net, through buffers and inverters, each
# with the inversions on its way. Repair may have buffered any branch of a
# flop output, so every branch is followed.
proc next_stages {net} {
  set found {}
  set nets [list [list $net 0]]
  for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach entry $nets {
      lassign $entry current inverters
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inverters] }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst $inverters]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
          set output [$inst getFirstOutput]
          if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
          lappend next_nets [list [$output getNet] [expr {$inverters + [string match INV* $master]}]]
        }
      }
    }
    set nets $next_nets
  }
  return $found
}

set faults 0
set visited 0
set plusargs {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set inversions 0
  while {1} {
    set found [next_stages $net]
    if {![llength $found]} {
      puts "FAULT chain $chain stops after $length flops, at net [$net getName]"
      incr faults
      break
    }
    if {[llength $found] > 1} {
      puts "FAULT chain $chain branches after $length flops, to [llength $found] scan inputs or ports"
      incr faults
      break
    }
    lassign [lindex $found 0] kind target inverters
    incr inversions $inverters
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        puts "FAULT chain $chain ends at $target"
        incr faults
      }
      break
    }
    if {[incr length] > $scan_flops} {
      puts "FAULT chain $chain loops"
      incr faults
      break
    }
    incr inversions
    set net [[$target findITerm QN] getNet]
  }
  lappend lengths $length
  incr visited $length
  lappend plusargs "+length$chain=$length" "+invert$chain=[expr {$inversions % 2}]"
}

puts "chain lengths $lengths"
if {$visited != $scan_flops} {
  puts "FAULT chains hold $visited of $scan_flops scan flops"
  incr faults
}
if {$faults} {
  puts "SCAN CHAINS FAIL: $faults faults"
  exit 1
}
set channel [open $::env(CHECK_PLUSARGS) w]
puts $channel [join $plusargs \n]
close $channel
