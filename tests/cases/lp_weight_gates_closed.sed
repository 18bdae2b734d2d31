# Revision lp, on the lp copy of pastelle_sram_64x256.sv: the clock gates of the three weight
# RAMs held closed, so no macro is ever clocked and every weight read stays x
s/\.enable      (chip_enable),/.enable      (1'b0),/
