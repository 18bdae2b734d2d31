# Pair final stage

set ::clock_tree_built 1
source flow/pair/load.tcl
set_propagated_clock [all_clocks]

set build [file dirname $::env(STAGE_OUTPUT)]
set stage [file rootname $::env(STAGE_OUTPUT)]
set block [ord::get_db_block]

# Layout, and a netlist without fill, decap and taps
write_def $build/final.def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical_cells [$master getName] }
  }
}
write_verilog -remove_cells $physical_cells $build/final.v

source flow/extract.tcl

# Timing on the blocks' views
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > ${stage}_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end -digits 1 > ${stage}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${stage}_limits.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Clock arrival at each instance's clock pins, whose difference is the
# pair's own share of the skew between neighbours
set channel [open ${stage}_clock.txt w]
foreach clock {clk ring_clk} {
  foreach corner $corners {
    set arrivals {}
    foreach inst {u_west u_east} {
      with_output_to_variable text [list report_arrival -scene $corner -digits 1 $inst/$clock]
      regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late
      lappend arrivals $late
    }
    puts $channel [format "%-8s %-8s u_west %6.1f  u_east %6.1f  apart %5.1f" $clock $corner {*}$arrivals \
      [expr {abs([lindex $arrivals 0] - [lindex $arrivals 1])}]]
  }
}
close $channel

# Drop on the chip grid
# Each block draws its share of power at its M7 pins, fed from the bump
# points on M9.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
source flow/pair/bumps.tcl
set die [$block getDieArea]
set points [bump_points [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set ir_corner [lindex $corners end]
foreach inst {u_west u_east} {
  set_pdnsim_inst_power -inst $inst -power [expr {$block_power_mw * 1e-3}] -corner $ir_corner
}
foreach net {VDD VSS} {
  set sources ${stage}_$net.vsrc
  set channel [open $sources w]
  foreach point $points {
    lassign $point owner x y
    if {$owner eq $net} { puts $channel "$x,$y,$chip_strap_width,$supply_volts" }
  }
  close $channel
  analyze_power_grid -net $net -corner $ir_corner -vsrc $sources -voltage_file ${stage}_$net.voltage.csv
}

write_db $::env(STAGE_OUTPUT)
