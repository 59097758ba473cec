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

# Count port delays from the mean clock arrival at the registers, as a number
# With one corner loaded that corner's mean serves both sides. The flow loads slow and fast, so there the
# slow mean sets the latest times and the fast one the earliest.
# An input delay is the mean plus the window. An output delay is the window less the mean, because the
# required time at an output counts from the ideal clock edge.
proc mean_arrival {clock side} {
  if {[catch {mean_clock_arrival $clock} mean]} {
    set mean [mean_clock_arrival $clock [expr {$side eq "max" ? "slow" : "fast"}]]
  }
  return $mean
}
set late [mean_arrival clk_core max]
set early [mean_arrival clk_core min]

# Reset from the top's register
set_input_delay -clock clk_core -max [expr {$late + 400}] [get_ports rst_core_n]
set_input_delay -clock clk_core -min $early [get_ports rst_core_n]

# Receive stream, south edge (specification, Partition port budgets)
set rx_inputs [get_ports {rx_tdata* rx_tkeep* rx_tlast rx_tuser rx_tvalid}]
set_input_delay -clock clk_core -max [expr {$late + 680}] $rx_inputs
set_input_delay -clock clk_core -min [expr {$early - 40}] $rx_inputs
set_output_delay -clock clk_core -max [expr {680 - $late}] [get_ports rx_tready]
set_output_delay -clock clk_core -min [expr {-30 - $early}] [get_ports rx_tready]

# Transmit stream, south edge
set tx_outputs [get_ports {tx_tdata* tx_tkeep* tx_tlast tx_tvalid}]
set_output_delay -clock clk_core -max [expr {680 - $late}] $tx_outputs
set_output_delay -clock clk_core -min [expr {-30 - $early}] $tx_outputs
set_input_delay -clock clk_core -max [expr {$late + 680}] [get_ports tx_tready]
set_input_delay -clock clk_core -min [expr {$early - 40}] [get_ports tx_tready]

# Request channel to the top station
set request_outputs [get_ports {req_valid req_data*}]
set_output_delay -clock clk_core -max [expr {650 - $late}] $request_outputs
set_output_delay -clock clk_core -min [expr {-30 - $early}] $request_outputs
set_input_delay -clock clk_core -max [expr {$late + 400}] [get_ports req_ready]
set_input_delay -clock clk_core -min $early [get_ports req_ready]

# Response channel from the router above the partition
set_input_delay -clock clk_core -max [expr {$late + 400}] [get_ports {rsp_valid rsp_data*}]
set_input_delay -clock clk_core -min $early [get_ports {rsp_valid rsp_data*}]
set_output_delay -clock clk_core -max [expr {520 - $late}] [get_ports rsp_ready]
set_output_delay -clock clk_core -min [expr {-30 - $early}] [get_ports rsp_ready]

# Command channel from the command router, up to 450 um away
set_input_delay -clock clk_core -max [expr {$late + 780}] [get_ports {cmd_valid cmd_data*}]
set_input_delay -clock clk_core -min $early [get_ports {cmd_valid cmd_data*}]
set_output_delay -clock clk_core -max [expr {700 - $late}] [get_ports cmd_ready]
set_output_delay -clock clk_core -min [expr {-30 - $early}] [get_ports cmd_ready]

# Scan ports, 76% of the period
set scan_window [expr {int(ceil(0.76 * $clk_core_period))}]
# Leave scan_en free here, so that shift paths get hold repair.
set_input_delay -clock clk_core -max [expr {$late + $scan_window}] [get_ports {scan_en scan_in*}]
set_input_delay -clock clk_core -min $early [get_ports {scan_en scan_in*}]
# Give scan_en eight cycles, since it only changes around shift at 10 ns; its hold stays at the launch edge.
set_multicycle_path -setup 8 -from [get_ports scan_en]
# Move scan_en's hold check back to the launch edge to match.
set_multicycle_path -hold 7 -from [get_ports scan_en]
set_output_delay -clock clk_core -max [expr {$scan_window - $late}] [get_ports scan_out*]
set_output_delay -clock clk_core -min [expr {-$early}] [get_ports scan_out*]
