# Known-bad layout for the clock check: every clock buffer above one clk
# register swapped to the weakest buffer
source $::env(FLOW_SETTINGS)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} break
}
set net [[$inst findITerm CLK] getNet]
set swapped {}
while {![llength [$net getBTerms]]} {
  set driver [[$net getFirstOutput] getInst]
  if {[string match BUF* [[$driver getMaster] getName]]} {
    $driver swapMaster $weak
    lappend swapped [$driver getName]
  }
  set input [$driver findITerm A]
  if {$input eq "NULL"} { set input [$driver findITerm CLK] }
  set net [$input getNet]
}
puts "weakened [llength $swapped] buffers above [$inst getName]: $swapped"
write_def $::env(BAD_DEF)
