# Context engine, flow constraints

# Clocks
# The speed grade sets the period: CLK_CORE_PERIOD in ps, 1111 (900 MHz) when it is not set.
set clk_core_period [expr {[info exists ::env(CLK_CORE_PERIOD)] ? $::env(CLK_CORE_PERIOD) : 1111}]
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
set_clock_uncertainty -setup 36 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Count port delays from the register nearest the mean clock arrival
# Sign-off counts them from the mean as a number, one corner at a time. The flow times slow and fast in one
# session, where a number would time the slow corner's hold against the fast corner's mean, so here they
# count from the register that lies nearest the mean at every corner. The early derate on that register's
# latency makes the earliest times stricter than sign-off's number by more than the common-path credit
# that it shares with the port registers: with 10 ps added to them, the partition's inputs kept at least
# 24.4 ps of hold at FF in sign-off against the flow's target of 15 ps.
set outside [at_mean_arrival clk_core]

# Reset from the top's register
set_input_delay {*}$outside -max 400 [get_ports rst_core_n]
set_input_delay {*}$outside -min 0 [get_ports rst_core_n]

# Receive stream, south edge (specification, Partition port budgets)
set rx_inputs [get_ports {rx_tdata* rx_tkeep* rx_tlast rx_tuser rx_tvalid}]
set_input_delay {*}$outside -max 680 $rx_inputs
set_input_delay {*}$outside -min -40 $rx_inputs
set_output_delay {*}$outside -max 680 [get_ports rx_tready]
set_output_delay {*}$outside -min -30 [get_ports rx_tready]

# Transmit stream, south edge
set tx_outputs [get_ports {tx_tdata* tx_tkeep* tx_tlast tx_tvalid}]
set_output_delay {*}$outside -max 680 $tx_outputs
set_output_delay {*}$outside -min -30 $tx_outputs
set_input_delay {*}$outside -max 680 [get_ports tx_tready]
set_input_delay {*}$outside -min -40 [get_ports tx_tready]

# Request channel to the top station
set request_outputs [get_ports {req_valid req_data*}]
set_output_delay {*}$outside -max 650 $request_outputs
set_output_delay {*}$outside -min -30 $request_outputs
set_input_delay {*}$outside -max 400 [get_ports req_ready]
set_input_delay {*}$outside -min 0 [get_ports req_ready]

# Response channel from the router above the partition
set_input_delay {*}$outside -max 400 [get_ports {rsp_valid rsp_data*}]
set_input_delay {*}$outside -min 0 [get_ports {rsp_valid rsp_data*}]
set_output_delay {*}$outside -max 520 [get_ports rsp_ready]
set_output_delay {*}$outside -min -30 [get_ports rsp_ready]

# Command channel from the command router, up to 450 um away
set_input_delay {*}$outside -max 780 [get_ports {cmd_valid cmd_data*}]
set_input_delay {*}$outside -min 0 [get_ports {cmd_valid cmd_data*}]
set_output_delay {*}$outside -max 700 [get_ports cmd_ready]
set_output_delay {*}$outside -min -30 [get_ports cmd_ready]

# Scan ports, 76% of the period
set scan_window [expr {int(ceil(0.76 * $clk_core_period))}]
# Leave scan_en free here, so that shift paths get hold repair.
set_input_delay {*}$outside -max $scan_window [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
# Give scan_en eight cycles, since it only changes around shift at 10 ns; its hold stays at the launch edge.
set_multicycle_path -setup 8 -from [get_ports scan_en]
# Move scan_en's hold check back to the launch edge to match.
set_multicycle_path -hold 7 -from [get_ports scan_en]
set_output_delay {*}$outside -max $scan_window [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
