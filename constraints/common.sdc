# Pastelle-SA constraints shared by every mode

# Boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have typical views only, so they take a 10% derate of their own.
set memory_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells

# Crossings between clk and ring_clk
# Each bit enters the other domain through a two-stage synchronizer, so its
# path needs only a bound on delay, not a phase relation. The bound is one
# functional clk period of the speed grade (937.5 or 833.3 ps) in every mode.
set clk_period $::env(CLK_PERIOD_PS)
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_cells -hierarchical *u_core_sync.first_stage*]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_cells -hierarchical *u_ring_sync.first_stage*]

# Synchronizer inputs have no hold relation to the capturing clock.
set_false_path -hold -from [get_clocks ring_clk] -to [get_cells -hierarchical *u_core_sync.first_stage*]
set_false_path -hold -from [get_clocks clk] -to [get_cells -hierarchical *u_ring_sync.first_stage*]

# ring_config and clear_mask are held stable by the ring while their request
# is up, and clk samples them only after the request has crossed. The bound,
# one clk period, keeps their skew under the two clk cycles of the
# request's synchronizer.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_cells -hierarchical {*u_cdc.staging_config* *u_cdc.sticky_status*}]

# The qualified bus is sampled while it stands still, so it has no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_cells -hierarchical {*u_cdc.staging_config* *u_cdc.sticky_status*}]
