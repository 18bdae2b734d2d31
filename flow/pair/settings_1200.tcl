# Pastelle-SA pair layout settings of the 1.2 GHz grade: those of the
# 1.067 GHz pair with the 1.2 GHz block's views and power.

source [file join [file dirname [info script]] settings.tcl]

# Drop estimate with each block at the 1.2 GHz block's own sign-off power in
# its workload (57.9 mW, pastelle_sa_1200 sign-off power check, run 028)
set block_power_mw 57.9
