# gatesyn script: the pair netlist, with pastelle_sa kept as the hardened block

source $::env(SYNTH_PLATFORM)
set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set_thread_count $thread_count

# Libraries, with the block's slow view last
foreach lib $slow_libs { read_liberty $lib }
read_liberty $::env(SYNTH_BLOCK_LIB)
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $::env(SYNTH_BLOCK_LEF)]] { read_lef $lef }
set_dont_use $dont_use

# The ID bits share one tie cell of each value here; the floorplan gives
# each bit its own.
set_tie_cells -high $tie_high_cell -low $tie_low_cell

# Design
read_rtl -top $top -blackbox pastelle_sa {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize

# Results
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $out/synth.v
