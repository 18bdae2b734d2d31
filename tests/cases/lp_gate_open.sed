# Revision lp, on the lp copy of pastelle_sram_256x128.sv: the macro's clock gate held open,
# so the coordinate RAM and both feature RAMs are clocked on every edge while ce_in is unchanged
s/\.enable      (chip_enable),/.enable      (1'b1),/
