# Context engine pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set middle [expr {$width / 2}]

# Put the receive stream under the west half, the transmit stream under the east half
set_io_pin_constraint -pin_names [get_ports {rx_*}] -region bottom:2-[expr {$middle - 2}]
set_io_pin_constraint -pin_names [get_ports {tx_*}] -region bottom:[expr {$middle + 2}]-[expr {$width - 2}]

# Put the channels to the top, clock, reset and scan at the middle of the north edge
set channel_ports [get_ports {req_* rsp_* cmd_* clk_core rst_core_n scan_*}]
set_io_pin_constraint -pin_names $channel_ports -region top:[expr {$middle - 24}]-[expr {$middle + 24}]
puts "pins: streams on the south edge, channels on the north edge at [expr {$middle - 24}]-[expr {$middle + 24}] um"
