# Clock insertion and skew at every register of the routed block, slow corner

source $::env(FLOW_SETTINGS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners slow
foreach lib [concat $slow_libs $macro_libs] { read_liberty -corner slow $lib }
read_def $::env(CHECK_DEF)
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

set corners slow
source scripts/clock_report.tcl

set faults 0
proc fault {text} {
  global faults
  puts "FAULT $text"
  incr faults
}

set scan_flops 0
# Spare flops have their clock pin tied off
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { incr scan_flops }
}
set clocked 0

set port_flops [port_registers]
if {![llength $port_flops]} { fault "no port registers found" }
foreach clock {clk ring_clk} {
  set pins [register_clock_pins $clock]
  if {![llength $pins]} {
    fault "$clock reaches no register"
    continue
  }
  set late {}
  set port_late {}
  set missing 0
  foreach pin $pins {
    set times [clock_arrival $pin $clock slow]
    if {![llength $times]} {
      incr missing
      continue
    }
    set arrival [lindex $times 1]
    lappend late $arrival
    if {[get_full_name [get_cells -of_objects $pin]] in $port_flops} { lappend port_late $arrival }
  }
  incr clocked [llength $pins]
  if {$missing} { fault "$clock: no arrival at $missing of [llength $pins] register clock pins" }
  if {![llength $late]} continue

  set low [tcl::mathfunc::min {*}$late]
  set high [tcl::mathfunc::max {*}$late]
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set skew [expr {$high - $low}]
  puts [format "%-8s registers %5d  insertion min %6.1f max %6.1f mean %6.1f ps  skew %5.1f ps" \
    $clock [llength $late] $low $high $mean $skew]
  if {[llength $port_late]} {
    puts [format "%-8s port registers %5d  insertion min %6.1f max %6.1f ps" $clock [llength $port_late] \
      [tcl::mathfunc::min {*}$port_late] [tcl::mathfunc::max {*}$port_late]]
  } else {
    fault "$clock: no port register among its registers"
  }
  if {$high > $clock_max_insertion} { fault [format "%s: insertion %.1f ps above %s ps" $clock $high $clock_max_insertion] }
  if {$skew > $clock_skew_limit} { fault [format "%s: skew %.1f ps above %s ps" $clock $skew $clock_skew_limit] }
}

if {$clocked != $scan_flops} { fault "clocks reach $clocked of $scan_flops registers" }

# Memory clock pins, stated beside the registers' figures
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set pin [get_pins [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]]
    set times [clock_arrival $pin clk slow]
    if {![llength $times]} {
      fault "no clk arrival at [get_full_name $pin]"
      continue
    }
    puts [format "%-8s memory %-48s insertion %6.1f ps" clk [get_full_name $pin] [lindex $times 1]]
  }
}

if {$faults} {
  puts "CLOCK FIGURES FAIL: $faults faults"
  exit 1
}
puts "CLOCK FIGURES PASS: insertion at most $clock_max_insertion ps and skew at most $clock_skew_limit ps at SS"
