# Netlist of a stage's database
source flow/load.tcl
write_verilog $::env(NETLIST_OUTPUT)
