# Amesbury-SEM top pins

# Place every signal pin where release 1.2 has it
# The chip's floorplan was made with these places, so they stay. Each port's streams lie under its partition's
# stream pins, the capture bus comes in through the west edge and leaves through the east edge at the
# corridor, and APB, clocks, resets and scan are on the north edge.
source $::env(FLOW_DIR)/amesbury_sem/pin_places.tcl
puts "pins: [llength [get_ports *]] ports, signal pins placed as in release 1.2"
