# Pastelle-SA functional mode

# Clocks
# The clk period in ps is the speed grade's (937.5 at 1.067 GHz, 833.3 at
# 1.2 GHz), from the grade's design file through make or sign-off's vars.
set clk_period $::env(CLK_PERIOD_PS)
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test inputs are tied off in functional operation.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] common.sdc]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Abutted ports take 15 ps of hold margin on each side, so two neighbours
# close hold flat with up to 30 ps of clock skew between them.
set abutment_hold_margin 15

# Broadcast and result chains, scan chains 0 to 6 (clk)
set core_inputs [get_ports {bc_in_* rc_in_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {bc_out_* rc_out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 500 $core_inputs
set_input_delay {*}$core_outside -min -$abutment_hold_margin $core_inputs
set_output_delay {*}$core_outside -max 500 $core_outputs
set_output_delay {*}$core_outside -min -$abutment_hold_margin $core_outputs

# Configuration ring and scan chain 7 (ring_clk)
set_input_delay {*}$ring_outside -max 1800 [get_ports cr_in_*]
set_input_delay {*}$ring_outside -min -$abutment_hold_margin [get_ports cr_in_*]
set_output_delay {*}$ring_outside -max 1800 [get_ports cr_out_*]
set_output_delay {*}$ring_outside -min -$abutment_hold_margin [get_ports cr_out_*]
set_input_delay {*}$ring_outside -max 500 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min -$abutment_hold_margin [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 500 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min -$abutment_hold_margin [get_ports {scan_out[7]}]

# Resets and instance ID
# These inputs get a zero delay only as a start point for their bounds.
set_input_delay {*}$core_outside 0 [get_ports {rst_n inst_id*}]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]

# rst_n and ring_rst_n are asynchronous at the pins and each enters its
# domain through a two-stage synchronizer, so the path is only bounded, by
# one clk period of the grade.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# No hold relation exists for an asynchronous reset input.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# inst_id is tied at the top level and never changes while the block runs;
# its bound is one clk period of the grade.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports inst_id*]

# A tied input has no hold relation either.
set_false_path -hold -from [get_ports inst_id*]
