# Pastelle-SA pair layout settings of revision lp: those of the 1.067 GHz
# pair with the lp block's own power

source [file join [file dirname [info script]] settings.tcl]

# Each instance draws the lp block's sign-off power in its workload (run 034)
set block_power_mw 32.6
