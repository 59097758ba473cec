# Context engine, scan shift

# Clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 36 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Shift the chains
set_case_analysis 1 [get_ports scan_en]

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
set_input_delay -clock clk_core -max [expr {$late + 4000}] [get_ports rst_core_n]
set_input_delay -clock clk_core -min $early [get_ports rst_core_n]

# Receive stream, south edge
set rx_inputs [get_ports {rx_tdata* rx_tkeep* rx_tlast rx_tuser rx_tvalid}]
set_input_delay -clock clk_core -max [expr {$late + 4000}] $rx_inputs
set_input_delay -clock clk_core -min $early $rx_inputs
set_output_delay -clock clk_core -max [expr {4000 - $late}] [get_ports rx_tready]
set_output_delay -clock clk_core -min [expr {-$early}] [get_ports rx_tready]

# Transmit stream, south edge
set tx_outputs [get_ports {tx_tdata* tx_tkeep* tx_tlast tx_tvalid}]
set_output_delay -clock clk_core -max [expr {4000 - $late}] $tx_outputs
set_output_delay -clock clk_core -min [expr {-$early}] $tx_outputs
set_input_delay -clock clk_core -max [expr {$late + 4000}] [get_ports tx_tready]
set_input_delay -clock clk_core -min $early [get_ports tx_tready]

# Request channel to the top station
set request_outputs [get_ports {req_valid req_data*}]
set_output_delay -clock clk_core -max [expr {4000 - $late}] $request_outputs
set_output_delay -clock clk_core -min [expr {-$early}] $request_outputs
set_input_delay -clock clk_core -max [expr {$late + 4000}] [get_ports req_ready]
set_input_delay -clock clk_core -min $early [get_ports req_ready]

# Response and command channels from the top stations
set channel_inputs [get_ports {rsp_valid rsp_data* cmd_valid cmd_data*}]
set_input_delay -clock clk_core -max [expr {$late + 4000}] $channel_inputs
set_input_delay -clock clk_core -min $early $channel_inputs
set channel_readies [get_ports {rsp_ready cmd_ready}]
set_output_delay -clock clk_core -max [expr {4000 - $late}] $channel_readies
set_output_delay -clock clk_core -min [expr {-$early}] $channel_readies

# Scan ports
set_input_delay -clock clk_core -max [expr {$late + 5000}] [get_ports scan_in*]
set_input_delay -clock clk_core -min $early [get_ports scan_in*]
set_output_delay -clock clk_core -max [expr {5000 - $late}] [get_ports scan_out*]
set_output_delay -clock clk_core -min [expr {-$early}] [get_ports scan_out*]
