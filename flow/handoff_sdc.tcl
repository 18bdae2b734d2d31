# Constraints of one mode for the hand-off, written from the routed block

source flow/load.tcl

# Each corner's SPEF is read before the constraints, so that the port budgets
# count from a register at the extracted mean clock arrival. Read before the
# SPEF, as the views are, they took a register 1.3 ps off the mean at SS.
foreach {corner spef} $::env(STAGE_SPEFS) { read_spef -corner $corner $spef }

set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(STAGE_OUTPUT)

# Reference registers in shift mode
# test_mode holds every clock gate open there, and OpenSTA then passes no
# clock edge through a gate, so the register that the constraints picked got
# no clock at all. Each clock's port delays move to the register without a
# gate on its clock path that lies nearest the mean early and late arrival of
# all flops at SS and FF. The map of old to new pin goes to the finishing step.
if {[info exists ::env(STAGE_REFERENCE_MAP)]} {
  set flops [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^S?DF} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    while {![llength [$net getBTerms]]} {
      set driver [[$net getFirstOutput] getInst]
      if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
    dict set flops "[string map {\\ {}} [$inst getName]]/CLK" [llength [$net getBTerms]]
  }

  set map [open $::env(STAGE_REFERENCE_MAP) w]
  foreach clock {clk ring_clk} {
    set head "($clock ^) r "
    set arrivals [dict create]
    set sums [dict create]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set name [get_full_name $pin]
      if {![dict exists $flops $name]} continue
      foreach corner {slow fast} {
        with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
          error "no arrival of $clock at $name ($corner)"
        }
        dict set arrivals $name $corner [list $early $late]
        dict lappend sums $corner [list $early $late]
      }
    }
    foreach corner {slow fast} {
      set count [llength [dict get $sums $corner]]
      dict set means $corner [lmap side {0 1} {
        expr {[tcl::mathop::+ {*}[lmap pair [dict get $sums $corner] { lindex $pair $side }]] / $count}
      }]
    }
    set best ""
    dict for {name corners} $arrivals {
      if {![dict get $flops $name]} continue
      set off 0
      dict for {corner pair} $corners {
        foreach time $pair mean [dict get $means $corner] { set off [expr {max($off, abs($time - $mean))}] }
      }
      if {$best eq "" || $off < $best_off} {
        set best $name
        set best_off $off
      }
    }
    puts $map [list [get_full_name [lindex [at_mean_arrival $clock] 3]] $best]
    puts [format "%s reference %s, %.2f ps from the mean" $clock $best $best_off]
  }
  close $map
}
