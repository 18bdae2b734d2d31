# Timing of the routed block from the hand-off SDC and from the project's
# constraints, one mode and corner a session, and the comparison of the two

set side $::env(CHECK_SIDE)
set tolerance 1.0

# Comparison in tclsh: each pair is a tool with the figures of the hand-off
# SDC and of the project's constraints, which must agree within the tolerance.
if {$side eq "compare"} {
  set label $::env(CHECK_LABEL)
  set tools {}
  set figures [dict create]
  foreach {tool handoff_file project_file} $::env(CHECK_PAIRS) {
    lappend tools $tool
    foreach {name file} [list handoff $handoff_file project $project_file] {
      if {![file readable $file]} {
        puts "HANDOFF TIMING FAIL ($label): no figures in $file"
        exit 1
      }
      set channel [open $file]
      while {[gets $channel line] >= 0} {
        lassign $line key slack start end
        dict set figures $key $tool $name $slack
        dict set figures $key path "$start to $end"
      }
      close $channel
    }
  }

  set head [format "%-14s" $label]
  foreach tool $tools { append head [format " %12s %12s %7s" "$tool hand-off" "$tool project" difference] }
  puts $head
  set faults 0
  set compared 0
  set worst [dict create]
  foreach key [lsort [dict keys $figures]] {
    set line [format "%-14s" $key]
    set missing 0
    set apart 0
    foreach tool $tools {
      set slacks {}
      foreach name {handoff project} {
        lappend slacks [expr {[dict exists $figures $key $tool $name] ? [dict get $figures $key $tool $name] : "-"}]
      }
      if {"-" in $slacks} {
        append line [format " %12s %12s %7s" {*}$slacks -]
        if {$slacks ne {- -}} { set missing 1 }
        continue
      }
      set difference [expr {[lindex $slacks 0] - [lindex $slacks 1]}]
      append line [format " %12.3f %12.3f %+7.3f" {*}$slacks $difference]
      incr compared
      if {![dict exists $worst $tool] || abs($difference) > abs([lindex [dict get $worst $tool] 0])} {
        dict set worst $tool [list $difference $key]
      }
      if {abs($difference) > $tolerance} { set apart 1 }
    }
    append line "  [dict get $figures $key path]"
    if {![string match port:* $key]} { puts $line }
    if {$missing || $apart} {
      if {$faults < 20} { puts "FAULT $line" }
      incr faults
    }
  }
  set summary [join [lmap tool $tools { format "%s %+.3f ps (%s)" $tool {*}[dict get $worst $tool] }] ", "]
  if {!$compared || $faults} {
    puts "HANDOFF TIMING FAIL ($label): $faults figures differ by more than $tolerance ps or stand on one side only; worst $summary"
    exit 1
  }
  puts "HANDOFF TIMING PASS ($label): $compared figures within $tolerance ps; worst $summary"
  exit 0
}

# Libraries, design and parasitics of the session. The project's constraints
# are read after the SPEF, as sign-off reads them, so that their port budgets
# count from the extracted clock tree.
source $::env(FLOW_SETTINGS)
set timed_corner [dict get {ss slow tt typical ff fast} $::env(CHECK_CORNER)]
foreach lib [concat [set ${timed_corner}_libs] $macro_libs] { read_liberty $lib }
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN_TOP)
read_spef $::env(CHECK_SPEF)

if {$side eq "project"} { set ::clock_tree_built 1 }
read_sdc $::env(CHECK_SDC)
if {$side eq "project"} { set_propagated_clock [all_clocks] }

# Worst slack of the paths that the options select, with its start and end
proc worst {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} { return {} }
  set end [lindex $ends 0]
  list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set memories [get_cells * -filter "ref_name =~ fake*"]

set figures [dict create]
foreach {check delay} {setup max hold min} {
  dict set figures $check [worst -path_delay $delay]
  dict set figures input_$check [worst -from $inputs -path_delay $delay]
  dict set figures output_$check [worst -to $outputs -path_delay $delay]

  # Paths launched by the memories carry their own 10% derate
  dict set figures memory_$check [worst -from $memories -path_delay $delay]

  foreach port [concat $inputs $outputs] {
    set way [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    dict set figures port:[get_full_name $port]:$check [worst $way $port -path_delay $delay]
  }
}

set channel [open $::env(CHECK_FIGURES) w]
dict for {key found} $figures {
  if {[llength $found]} { puts $channel [list $key {*}$found] }
}
close $channel
puts "figures: [dict size $figures]"
