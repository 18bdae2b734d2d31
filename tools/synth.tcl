# gatesyn script: RTL to the flat netlist at the slow corner

source $::env(SYNTH_PLATFORM)
set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set_thread_count $thread_count

# Libraries
foreach lib $slow_libs { read_liberty $lib }
foreach lib $macro_libs { read_liberty $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
set_dont_use $dont_use
set_tie_cells -high $tie_high_cell -low $tie_low_cell

# Registers stay one for one with the RTL, since the sign-off rtl check pairs
# them by name, and none may hold its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells $clock_gate_cell

# Design
read_rtl -top $top {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates stay, even where an enable is constant
set_dont_touch [get_cells -hierarchical *u_icg*]

synthesize -stages $out/synth_stages

# Hints for the equivalence check: clock gates and kept registers
write_hints $out/synth_hints

# Results
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_design_area > $out/synth_area.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $out/synth.v
