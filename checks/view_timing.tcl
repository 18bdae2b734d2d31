# Port timing of a corner's timing view against the routed block

source $::env(FLOW_SETTINGS)

# The block side runs first, since it writes the wrapper that the view side links.
set side $::env(CHECK_SIDE)
set corner [dict get {ss slow tt typical ff fast} $::env(CHECK_CORNER)]
set figures_file $::env(CHECK_OUT)/view_timing_$::env(CHECK_CORNER).txt
set wrapper_file $::env(CHECK_OUT)/view_wrapper.v
set tolerance 10.0
set input_slew 20

# Design of this side
if {$side eq "block"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  foreach lib [concat [set ${corner}_libs] $macro_libs] { read_liberty $lib }
  read_def $::env(CHECK_DEF)
} else {
  read_liberty $::env(CHECK_VIEW)
  read_verilog $wrapper_file
  link_design view_wrapper
}

# Constraints of the view, with no uncertainty and zero port delays
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {$side eq "block"} {
  source $platform_dir/setRC.tcl
  read_spef $::env(CHECK_SPEF)
}
set_clock_uncertainty 0 [all_clocks]
set_input_transition $input_slew [all_inputs]

# The view times the reset and ID inputs as clocked paths, so their delay
# bounds are taken back on both sides; their hold stays cut.
unset_path_exceptions -setup -from [get_ports {rst_n ring_rst_n inst_id*}]

# Clock of each data port, as the view relates it
set related [dict create]
set channel [open $::env(CHECK_VIEW)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
  if {[regexp {related_pin : "(\w+)"} $line -> clock] && $clock ne $pin} { dict set related $pin $clock }
}
close $channel

foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![dict exists $related $name]} continue
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock [dict get $related $name] $port
  } else {
    set_output_delay 0 -clock [dict get $related $name] $port
  }
}

# Figures by port: setup and hold constraints of inputs, late and early
# clock-to-output delays of outputs, for a rising and a falling port
proc path_slack {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $ends]} { return "" }
  get_property [lindex $ends 0] slack
}

set figures [dict create]
dict for {name clock} $related {
  set port [get_ports $name]
  set period [get_property [get_clocks $clock] period]
  foreach edge {rise fall} {
    if {[get_property $port direction] eq "input"} {
      set setup [path_slack -${edge}_from $port -path_delay max]
      set hold [path_slack -${edge}_from $port -path_delay min]
      if {$setup ne ""} { dict set figures "$name setup_$edge" [expr {$period - $setup}] }
      if {$hold ne ""} { dict set figures "$name hold_$edge" [expr {-$hold}] }
    } else {
      set late [path_slack -${edge}_to $port -path_delay max]
      set early [path_slack -${edge}_to $port -path_delay min]
      if {$late ne ""} { dict set figures "$name late_$edge" [expr {$period - $late}] }
      if {$early ne ""} { dict set figures "$name early_$edge" $early }
    }
  }
}

# Block side: figures and the view wrapper for the second run
if {$side eq "block"} {
  set channel [open $figures_file w]
  dict for {key value} $figures { puts $channel "$key $value" }
  close $channel

  set widths [dict create]
  set directions [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set index -1
    regexp {^(\w+)\[(\d+)\]$} $name -> name index
    if {![dict exists $widths $name] || $index > [dict get $widths $name]} { dict set widths $name $index }
    dict set directions $name [string tolower [$bterm getIoType]]
  }
  set channel [open $wrapper_file w]
  puts $channel "module view_wrapper ([join [dict keys $widths] {, }]);"
  dict for {name width} $widths {
    set range [expr {$width < 0 ? "" : "\[$width:0\] "}]
    puts $channel "  [dict get $directions $name] $range$name;"
  }
  set connections [lmap name [dict keys $widths] { string cat ".$name" "($name)" }]
  puts $channel "  $::env(DESIGN_TOP) u_view ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  puts "block figures: [dict size $figures]"
  exit 0
}

# View side: compare with the block
set block_figures [dict create]
set channel [open $figures_file]
while {[gets $channel line] >= 0} {
  lassign $line name kind value
  dict set block_figures "$name $kind" $value
}
close $channel

set faults 0
set worst 0.0
set worst_key none
set compared 0
foreach key [lsort -unique [concat [dict keys $block_figures] [dict keys $figures]]] {
  if {![dict exists $figures $key] || ![dict exists $block_figures $key]} {
    puts "FAULT $key: [expr {[dict exists $figures $key] ? {only in the view} : {only in the block}}]"
    incr faults
    continue
  }
  set difference [expr {[dict get $figures $key] - [dict get $block_figures $key]}]
  incr compared
  if {abs($difference) > abs($worst)} {
    set worst $difference
    set worst_key $key
  }
  if {abs($difference) > $tolerance} {
    if {$faults < 20} {
      puts [format "FAULT %s: view %.1f ps, block %.1f ps, difference %+.1f ps" $key \
        [dict get $figures $key] [dict get $block_figures $key] $difference]
    }
    incr faults
  }
}
set label [string toupper $::env(CHECK_CORNER)]
puts [format "%s: %d figures compared at %s ps input slew, worst difference %+.1f ps (%s)" $label $compared $input_slew $worst $worst_key]
if {$compared == 0 || $faults} {
  puts "VIEW TIMING FAIL ($label): $faults figures differ by more than $tolerance ps or stand on one side only"
  exit 1
}
puts "VIEW TIMING PASS ($label): every port within $tolerance ps of the routed block"
