# Pastelle-SA layout settings, revision lp

source [file join [file dirname [info script]] .. flow settings.tcl]

# Power recovery
# A cell goes back to LVT only where its slack stays 10 ps over the repair
# margin, since sign-off read setup up to 7 ps worse than the flow's
# extraction, and only where it had 10 ps more than that to give.
set recovery_setup_reserve 10
set recovery_min_gain 10

# Memory clock gates
# A gate sits one level above the registers and drives its macro through a
# buffer of its own, so its clock pin sees the edge about 100 ps before the
# registers that launch its enable (60 ps to its macro, which the tree
# clocks 40 ps early). At placement each enable must meet with that margin.
set memory_gate_margin 100

# Functional ECO
# The scan-shift hold repair after recovery can lengthen functional paths
# (13 ps on the MAC accumulators), so setup is repaired wherever slack is
# under this margin.
set eco_setup_margin 20
