# Scan swap: each DFFHQNx<n> becomes the SDFHx<n> of its flavour, with SE on scan_en

source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $name -> drive flavour]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} { error "no scan twin for $name" }
  # The scan twin has two pins more, so the flop is made anew under its name
  set flop_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $flop_name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "swapped $swapped flip-flops to scan flip-flops"

foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    error "flip-flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}

# Clock gates that synthesis inferred come with their test enable tied low,
# which would stop the flops behind them from shifting. They take scan_en,
# and a tie cell left without loads goes.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_pin [$inst findITerm SE]
  set test_net [$test_pin getNet]
  if {$test_net ne "NULL"} {
    set driver [$test_net getFirstOutput]
    if {$driver ne "NULL" && ![string match TIELO* [[[$driver getInst] getMaster] getName]]} continue
  }
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr opened
  if {$test_net ne "NULL" && [llength [$test_net getITerms]] == 1} {
    set tie [[$test_net getFirstOutput] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $test_net
  }
}
puts "connected the test enable of $opened inferred clock gates to scan_en"

# Constraints name the flops, so they are read once the swap is done
source flow/constraints.tcl

source flow/checks.tcl
check_constraints [file rootname $::env(STAGE_OUTPUT)]_unconstrained.txt */SI

source flow/save.tcl
