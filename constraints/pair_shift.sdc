# Pastelle-SA pair, scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable and test mode are held high while the chains shift.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] pair_common.sdc]

# Every port has 500 ps outside the pair, from the mean clock arrival at the
# port registers inside the instances.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# The outer ports keep the functional mode's hold margin for skew between neighbours.
set abutment_hold_margin 15

# clk ports
set core_inputs [get_ports {bc_in_* rc_in_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_north [get_ports {west_rst_n east_rst_n}]
set core_outputs [get_ports {bc_out_* rc_out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 500 $core_inputs
set_input_delay {*}$core_outside -min -$abutment_hold_margin $core_inputs
set_input_delay {*}$core_outside -max 500 $core_north
set_input_delay {*}$core_outside -min 0 $core_north
set_output_delay {*}$core_outside -max 500 $core_outputs
set_output_delay {*}$core_outside -min -$abutment_hold_margin $core_outputs

# ring_clk ports
set ring_inputs [get_ports {cr_in_* scan_in[7]}]
set ring_north [get_ports {west_ring_rst_n east_ring_rst_n}]
set ring_outputs [get_ports {cr_out_* scan_out[7]}]
set_input_delay {*}$ring_outside -max 500 $ring_inputs
set_input_delay {*}$ring_outside -min -$abutment_hold_margin $ring_inputs
set_input_delay {*}$ring_outside -max 500 $ring_north
set_input_delay {*}$ring_outside -min 0 $ring_north
set_output_delay {*}$ring_outside -max 500 $ring_outputs
set_output_delay {*}$ring_outside -min -$abutment_hold_margin $ring_outputs
