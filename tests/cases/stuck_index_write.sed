# Pair survivor 95 on rtl/pastelle_fill.sv: index_write stuck at 1
s/assign index_write = state == WRITE;/assign index_write = 1'b1;/
