# Top clock tree preparation

# Price clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Leave the memories' clock pins on the clock
# The tree builder gives each memory a leaf of its own and balances it with the registers (within 5 ps
# here). Taken off before the tree and hung on the nearest register leaf after it, the lookup ways, whose
# clock pin is at their top edge 150 um from any register, were clocked 170 to 190 ps late.
set memories 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "fakeram*" [[$inst getMaster] getName]] && [[$inst findITerm clk] getNet] ne "NULL"} {
    incr memories
  }
}
puts "pre_cts: $memories memory clock pins on the tree"

# Clock the west capture stage early
# Its inputs are timed from the port reference register at the mean clock arrival. With the stage at that
# mean too, the 5% derates on about 330 ps of latency, the hold uncertainty and the hold time left the short
# path from the port 50 to 70 ps short at FF, which took about five hold buffers a bit. The stage is built
# 135 ps before the tree's latency at SS; it arrives about 110 ps before the mean at SS and 55 ps at FF,
# where the ports' paths then meet hold, and keeps about 185 ps of setup at SS from the ports. The middle
# stage takes the earlier launch in its hold, which stays over 30 ps at FF. The tree builder answers a
# larger lead by bringing the rest of the tree later, which costs hold elsewhere.
set capture_lead 135
set_clock_latency -$capture_lead [get_pins u_capture.u_stage0.*/CLK]
source $::env(CLOCK_TREE_SETTINGS_TCL)
puts "pre_cts: [llength [get_pins u_capture.u_stage0.*/CLK]] clock pins of the west capture stage $capture_lead ps early"
