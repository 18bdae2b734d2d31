# Clock insertion and skew at every register, by clock and corner

# Early and late arrival of the rising edge at a register clock pin
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} { return {} }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return {} }
  list $early $late
}

# Flops next to the chain and ring ports, found through logic up to a few cells deep
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^(bc|rc|cr)_(in|out)_|^scan_(in|out)} [$bterm getName]]} continue
    set nets [list [$bterm getNet]]
    set outward [expr {[$bterm getIoType] eq "OUTPUT"}]
    for {set depth 0} {$depth < 10 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {$outward != [$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict set found [string map {\\ ""} [$inst getName]] 1
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other getNet] eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
            if {$outward ? [$other isInputSignal] : [$other isOutputSignal]} { lappend next [$other getNet] }
          }
        }
      }
      set nets $next
    }
  }
  dict keys $found
}

# Clock pins of the flip-flops that a clock reaches, without clock gates and memories
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    if {![string match SDFH* [get_property [get_property $cell liberty_cell] name]]} continue
    lappend pins $pin
  }
  return $pins
}

# Faults against the insertion and skew limits at the slow corner are kept in clock_faults
set clock_faults {}

proc report_clock_insertion {{file ""}} {
  global corners clock_max_insertion clock_skew_limit
  if {$file ne ""} {
    with_output_to_variable text report_clock_insertion
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
    return
  }
  set port_flops [port_registers]
  foreach clock [lmap object [all_clocks] { get_property $object name }] {
    set pins [register_clock_pins $clock]
    foreach corner $corners {
      set late {}
      set early {}
      set port_late {}
      foreach pin $pins {
        set times [clock_arrival $pin $clock $corner]
        if {![llength $times]} continue
        lappend early [lindex $times 0]
        lappend late [lindex $times 1]
        set name [get_property [get_cells -of_objects $pin] full_name]
        if {$name in $port_flops} { lappend port_late [lindex $times 1] }
      }
      if {![llength $late]} {
        puts "$clock $corner: no register arrival"
        continue
      }
      set count [llength $late]
      set low [tcl::mathfunc::min {*}$late]
      set high [tcl::mathfunc::max {*}$late]
      set mean [expr {[tcl::mathop::+ {*}$late] / $count}]
      set first [tcl::mathfunc::min {*}$early]
      puts [format "%-8s %-8s registers %6d  insertion min %6.1f max %6.1f mean %6.1f  skew %5.1f  early-to-late %5.1f" \
        $clock $corner $count $low $high $mean [expr {$high - $low}] [expr {$high - $first}]]
      if {$corner eq "slow" && ($high > $clock_max_insertion || $high - $low > $clock_skew_limit)} {
        lappend ::clock_faults "$clock: insertion up to $high ps and skew [expr {$high - $low}] ps at the slow corner"
      }
      if {[llength $port_late]} {
        set port_low [tcl::mathfunc::min {*}$port_late]
        set port_high [tcl::mathfunc::max {*}$port_late]
        puts [format "%-8s %-8s port registers %6d  insertion min %6.1f max %6.1f  from mean %+6.1f %+6.1f" \
          $clock $corner [llength $port_late] $port_low $port_high [expr {$port_low - $mean}] [expr {$port_high - $mean}]]
      }
    }
  }
}
