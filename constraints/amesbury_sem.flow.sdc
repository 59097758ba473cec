# Amesbury-SEM top, flow constraints

# Clocks
# The speed grade sets the period: CLK_CORE_PERIOD in ps, 1111 (900 MHz) when it is not set.
set clk_core_period [expr {[info exists ::env(CLK_CORE_PERIOD)] ? $::env(CLK_CORE_PERIOD) : 1111}]
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
create_clock -name clk_apb -period 10000 [get_ports clk_apb]
set_clock_uncertainty -setup 36 [get_clocks {clk_core clk_apb}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_apb}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {apb_prdata* apb_pready apb_pslverr}]

source /opt/signoff/sdc.tcl

# Count port delays from the register nearest the mean clock arrival
# Sign-off counts them from the mean as a number, one corner at a time. The flow times slow and fast in one
# session, where a number would time the slow corner's hold against the fast corner's mean, so here they
# count from the register that lies nearest the mean at every corner. The early derate on that register's
# latency makes the earliest times stricter than sign-off's number by more than the common-path credit
# that it shares with the port registers: with 10 ps added to them, the partition's inputs kept at least
# 24.4 ps of hold at FF in sign-off against the flow's target of 15 ps.
set core_outside [at_mean_arrival clk_core]
set apb_outside [at_mean_arrival clk_apb]
# Port windows in whole ps: streams and core scan ports 40% of the period, capture bus 55%
set stream_window [expr {int(ceil(0.40 * $clk_core_period))}]
set capture_window [expr {int(ceil(0.55 * $clk_core_period))}]

# Receive and transmit streams, south edge
set stream_inputs [get_ports {rx*_tdata* rx*_tkeep* rx*_tlast rx*_tuser rx*_tvalid tx*_tready}]
set_input_delay {*}$core_outside -max $stream_window $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set stream_outputs [get_ports {tx*_tdata* tx*_tkeep* tx*_tlast tx*_tvalid rx*_tready}]
set_output_delay {*}$core_outside -max $stream_window $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# Capture bus, west to east
set_input_delay {*}$core_outside -max $capture_window [get_ports capture_in*]
set_input_delay {*}$core_outside -min 0 [get_ports capture_in*]
set_output_delay {*}$core_outside -max $capture_window [get_ports capture_out*]
set_output_delay {*}$core_outside -min 0 [get_ports capture_out*]

# APB, north edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports, bits 0 to 39 on clk_core chains
# Leave scan_en free here, so that shift paths get hold repair.
set_input_delay {*}$core_outside -max $stream_window [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
# Give scan_en eight cycles, since it only changes around shift at 10 ns; its hold stays at the launch edge.
set_multicycle_path -setup 8 -from [get_ports scan_en]
# Move scan_en's hold check back to the launch edge to match.
set_multicycle_path -hold 7 -from [get_ports scan_en]
# Give scan_en eight clk_core cycles into the clk_apb registers too, in place of the crossing bound below, since it is a static test input and no crossing.
set_max_delay [expr {8 * $clk_core_period}] -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_apb]
set core_scan_inputs {}
set core_scan_outputs {}
for {set bit 0} {$bit < 40} {incr bit} {
  lappend core_scan_inputs [get_ports "scan_in\[$bit\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core_outside -max $stream_window $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $stream_window $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# Scan port bit 40 on the clk_apb chain
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[40]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[40]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[40]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[40]}]

# Crossings between clk_apb and clk_core
# Bound the APB-to-core handshake and synchronizer paths to one clk_core period instead of cutting them, so a long wire between the domains still fails.
set_max_delay $clk_core_period -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
# Skip hold from clk_apb to clk_core, which has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
# Bound the core-to-APB return paths alike.
set_max_delay $clk_core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
# Skip hold from clk_core to clk_apb for the same reason.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]

# Asynchronous reset inputs
# Launch each raw reset on its own clock at zero, so the bound below has a clocked start.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_apb 0 [get_ports rst_apb_n]
# Bound the raw resets into their synchronizers' first stage to one clk_core period, since they arrive with no clock.
set_max_delay $clk_core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_apb_n}]
# Skip hold on the raw resets, which the two-stage synchronizers absorb.
set_false_path -hold -from [get_ports {rst_core_n rst_apb_n}]

# Partition ready into the response routers
# Sign-off gives the top 520 ps from a partition's rsp_ready pin to the router's registers, while the period
# leaves the flow over 200 ps of slack there, so repair never shortens that net. Take 330 ps off the period
# on these paths, which holds the top's side of rsp_ready near 450 ps at SS.
set_max_delay [expr {$clk_core_period - 330}] -through [get_pins u_ctx*/rsp_ready]
