# Known-bad hand-off SDC: it reads the shared constraints and sign-off's
# procedure for the port budgets from files that the chip does not have
create_clock -name clk -period 937.5 [get_ports clk]
source ../../constraints/common.sdc
source /opt/signoff/sdc.tcl
set_input_delay -max 500 {*}[at_mean_arrival clk] [get_ports {bc_in_*}]
