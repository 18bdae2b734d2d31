# Known-bad layout for the Vt share check: every third LVT cell on its SLVT twin
source $::env(FLOW_SETTINGS)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)

set db [ord::get_db]
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {[incr index] % 3} continue
  set master [$db findMaster $twin]
  if {$master ne "NULL"} { $inst swapMaster $master }
}
write_def $::env(BAD_DEF)
