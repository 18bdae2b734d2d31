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

# Constraints name the flops, so they are read once the swap is done
source flow/constraints.tcl

source flow/checks.tcl
check_constraints [file rootname $::env(STAGE_OUTPUT)]_unconstrained.txt */SI

source flow/save.tcl
