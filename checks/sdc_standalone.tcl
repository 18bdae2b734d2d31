# An SDC that stands alone: SDC commands only, and no file named or read
# (tclsh sdc_standalone.tcl FILE...)

set sdc_commands {
  current_design set_units set_hierarchy_separator
  create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_transition
  set_clock_uncertainty set_clock_gating_check set_clock_sense set_sense set_propagated_clock
  set_ideal_latency set_ideal_network set_ideal_transition
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  group_path set_disable_timing set_data_check set_max_time_borrow set_min_pulse_width
  set_case_analysis set_logic_zero set_logic_one set_logic_dc
  set_driving_cell set_drive set_input_transition set_load set_fanout_load set_port_fanout_number
  set_max_transition set_max_capacitance set_min_capacitance set_max_fanout set_max_area
  set_timing_derate set_operating_conditions set_wire_load_model set_wire_load_mode
  set_wire_load_min_block_size set_wire_load_selection_group set_resistance set_voltage
}
set object_queries {
  get_ports get_pins get_cells get_nets get_clocks get_libs get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers list
}

# Each command runs in an interpreter that has none of Tcl's own commands and
# no variables, where the SDC commands only look at their arguments. A source,
# a proc, a variable or any other Tcl therefore fails as it is run.
set sandbox [interp create -safe]
foreach command [$sandbox eval {info commands}] { $sandbox hide $command }
foreach space [$sandbox invokehidden namespace children ::] { $sandbox invokehidden namespace delete $space }

proc path_words {text} {
  set found {}
  foreach pattern {{(?:^|[\s\{"])(/\S*)} {(\S*\.\.\S*)} {(?:^|[\s\{"])(~\S*)}} {
    foreach {match word} [regexp -all -inline $pattern $text] { lappend found $word }
  }
  return $found
}

proc look {name args} {
  foreach argument $args {
    foreach word [path_words $argument] { error "$name names the path $word" }
    if {[regexp {\S+\.(sdc|tcl|lib|spef|lef|def|odb|db|gz)\M} $argument word]} { error "$name names the file $word" }
  }
  return "{$name}"
}
foreach name [concat $sdc_commands $object_queries] { interp alias $sandbox $name {} look $name }

# Comments run nowhere, but one that names a path outside the folder still counts.
set faults 0
proc fault {file line text message} {
  global faults
  incr faults
  set text [string trim [lindex [split $text "\n"] 0]]
  if {[string length $text] > 100} { set text "[string range $text 0 96]..." }
  puts "SDC STANDALONE FAULT $file:$line: $message: $text"
}

foreach file $argv {
  if {![file readable $file] || [file size $file] == 0} {
    puts "SDC STANDALONE FAULT $file: missing or empty"
    incr faults
    continue
  }
  set channel [open $file]
  set number 0
  set commands 0
  set command ""
  while {[gets $channel line] >= 0} {
    incr number
    if {$command eq "" && [regexp {^\s*(#|$)} $line]} {
      foreach word [path_words $line] { fault $file $number $line "comment names the path $word" }
      continue
    }
    if {$command eq ""} { set start $number }
    append command $line "\n"
    if {![info complete $command] || [string index $line end] eq "\\"} continue
    incr commands
    if {[catch {$sandbox eval $command} message]} {
      regsub {^invalid command name "(.*)"$} $message {\1 is no SDC command} message
      regsub {^can't read "(.*)": no such variable$} $message {reads the variable \1} message
      fault $file $start $command $message
    }
    set command ""
  }
  close $channel
  if {$command ne ""} { fault $file $start $command "file ends inside this command" }
  if {!$commands} { fault $file $number "" "no command" }
  puts "$file: $commands commands read"
}

if {$faults || ![llength $argv]} {
  puts "SDC STANDALONE FAIL: $faults faults"
  exit 1
}
puts "SDC STANDALONE PASS: [llength $argv] files hold SDC commands only and name no file"
