# Pastelle-SA layout settings, revision compact

source [file join [file dirname [info script]] .. lp settings.tcl]

# Floorplan
# The chip asks for this outline: 64 steps of the die grid wide and 128 tall,
# about 70% starting utilization. The core keeps the release's margins and
# whole 8-row groups, and the spare height goes to the north margin.
set start_utilization 0.70
set die_width 110.592
set die_height 221.184
set core_width 108.432
set core_height 218.160
set macro_script compact/macros.tcl

# Placement
set place_density 0.72

# Pair abstract (flow/pair/block_abstract.tcl): the router runs scan_en's
# wire into the opening over rst_n's pin, as at the 1.2 GHz grade, so the
# opening is narrowed to stop one spacing short of it.
set abstract_narrow_openings 1
