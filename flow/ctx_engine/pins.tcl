# Context engine pins

# Place every signal pin where release 1.2 has it
# The chip's floorplan and the top's own pins were made with these places, so they stay. The receive stream
# lies under the partition's west half and the transmit stream under its east half, and the channels to the
# top, the clock, the reset and scan at the middle of the north edge.
source $::env(FLOW_DIR)/ctx_engine/pin_places.tcl
puts "pins: [llength [get_ports *]] ports, signal pins placed as in release 1.2"
