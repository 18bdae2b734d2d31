# On rtl/pastelle_ring.sv: the COMMIT register reads unknown while a commit is pending
s/register_value\[0\] = commit_pending;/register_value[0] = commit_pending ? 1'bx : 1'b0;/
