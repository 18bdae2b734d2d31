# On rtl/pastelle_ring.sv: bit 31 of the ID register, a 0 in ID_CODE, reads unknown
s/register_value\[31:16\] = ID_CODE;/register_value[31:16] = {1'bx, ID_CODE[14:0]};/
