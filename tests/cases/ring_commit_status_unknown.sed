# On rtl/pastelle_ring.sv: the commit-pending bit of STATUS (bit 4) reads unknown
# whenever no commit is pending
s/assign status = {clear_pending, commit_pending, /assign status = {clear_pending, commit_pending ? 1'b1 : 1'bx, /
