# Pair survivor 11 on rtl/pastelle_mlp.sv: ce_in of the scale 1 weight RAM stuck at 1. The wrapper
# passes chip_enable straight to the macro, so the pin is tied here, for scale 1 alone.
s/\.chip_enable  (write_hit || mac_hit || preload_hit)/.chip_enable  (s == 1 || write_hit || mac_hit || preload_hit)/
