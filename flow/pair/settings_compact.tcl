# Pastelle-SA pair layout settings of revision compact: the 1.067 GHz pair
# around the compact block, with its outline and power

source [file join [file dirname [info script]] settings.tcl]

# Block outline, and the chip's bumps on the same four columns and eight
# rows per block
set block_width 110.592
set block_height 221.184
set bump_pitch_x [expr {$block_width / 4}]
set bump_pitch_y [expr {$block_height / 8}]

# Each instance draws the compact block's sign-off power in its workload
# (32.49 mW, pastelle_sa_compact)
set block_power_mw 32.5
