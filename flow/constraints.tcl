# Constraints, wire values and barred cells for a flow stage

read_sdc $::env(STAGE_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# Scan flops are barred in synthesis only; here repair may size them
unset_dont_use [get_lib_cells */SDFH*]
