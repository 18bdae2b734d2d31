# Pastelle-SA pair, functional mode

# Clocks
# The clk period in ps is the speed grade's, as in the block's constraints.
set clk_period $::env(CLK_PERIOD_PS)
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test inputs are tied off in functional operation.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] pair_common.sdc]

# Port budgets count from the mean clock arrival at the port registers, which
# sit inside u_west for the west inputs and inside u_east for the east outputs.
# Where the blocks are timed by their views, no register is seen and the
# budgets count from the clock's ideal edge, about 250 ps early at SS. The
# flat timing check sees the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# The pair's outer ports keep the 15 ps hold margin of the abutted ports
set abutment_hold_margin 15

# West inputs and east outputs of both chains and scan chains 0 to 6 (clk)
set core_inputs [get_ports {bc_in_* rc_in_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {bc_out_* rc_out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 500 $core_inputs
set_input_delay {*}$core_outside -min -$abutment_hold_margin $core_inputs
set_output_delay {*}$core_outside -max 500 $core_outputs
set_output_delay {*}$core_outside -min -$abutment_hold_margin $core_outputs

# Configuration ring and scan chain 7 (ring_clk)
set ring_inputs [get_ports {cr_in_* scan_in[7]}]
set ring_outputs [get_ports {cr_out_* scan_out[7]}]
set_input_delay {*}$ring_outside -max 1800 [get_ports cr_in_*]
set_input_delay {*}$ring_outside -max 500 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min -$abutment_hold_margin $ring_inputs
set_output_delay {*}$ring_outside -max 1800 [get_ports cr_out_*]
set_output_delay {*}$ring_outside -max 500 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min -$abutment_hold_margin $ring_outputs

# Resets
# These inputs get a zero delay only as a start point for their bounds.
set_input_delay {*}$core_outside 0 [get_ports {west_rst_n east_rst_n}]
set_input_delay {*}$ring_outside 0 [get_ports {west_ring_rst_n east_ring_rst_n}]

# Each reset is asynchronous at the instance pins and enters its domain
# through a two-stage synchronizer, so the path is only bounded, by one clk
# period of the grade.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {west_rst_n east_rst_n west_ring_rst_n east_ring_rst_n}]

# No hold relation exists for an asynchronous reset input.
set_false_path -hold -from [get_ports {west_rst_n east_rst_n west_ring_rst_n east_ring_rst_n}]
