# Pastelle-SA layout settings of the 1.2 GHz grade (833.3 ps): those of the
# 1.067 GHz grade with the changes below, which that grade never reads.

source [file join [file dirname [info script]] settings.tcl]

# Vt and sizing plan (flow/vt_plan.tcl), on the routed block with its
# extracted wires, before the scan-shift ECO. The cones that the 833.3 ps
# reports name are resized with SLVT allowed wherever setup slack is under
# this margin; no cell is swapped by flavour alone.
set vt_plan_setup_margin 15

# Functional ECO: setup is repaired wherever slack is under this margin, not
# only where it is negative.
set eco_setup_margin 10

# The final stage also reports shift mode, and both modes at SS and FF.
set final_report_modes {func shift}

# Pair abstract (flow/pair/block_abstract.tcl): where the router ran a wire
# of one north pin's net into the opening over its neighbour's pin, the
# opening is narrowed to stop one spacing short of it.
set abstract_narrow_openings 1
