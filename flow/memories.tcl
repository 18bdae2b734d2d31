# Memories of the block, by role, and the placing procedures

set block [ord::get_db_block]

set memories [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend memories [$master getName] $inst
  }
}

proc by_name {insts} {
  lmap pair [lsort -index 0 [lmap inst $insts { list [$inst getName] $inst }]] { lindex $pair 1 }
}

proc memory_size {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Origins snap to the site grid in x and to M4 tracks in y, where the memory pins sit
proc place_memory {inst x y orientation} {
  global core_margin site_width
  set x [expr {$core_margin + round(($x - $core_margin) / $site_width) * $site_width}]
  set y [expr {round($y / 0.048) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Roles
set coordinate_ram {}
set feature_rams {}
foreach inst [by_name [dict get $memories fakeram_256x128]] {
  if {[string match *coord* [$inst getName]]} {
    set coordinate_ram $inst
  } else {
    lappend feature_rams $inst
  }
}
set index_rf [lindex [dict get $memories fakeregfile_128x64] 0]
lassign [memory_size $coordinate_ram] ram_width ram_height
lassign [memory_size $index_rf] rf_width rf_height
set weight_rams [by_name [dict get $memories fakeram7_64x256]]
lassign [memory_size [lindex $weight_rams 0]] weight_width weight_height
