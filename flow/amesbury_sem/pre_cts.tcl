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

# Take the west capture stage's clock pins off the clock net
# The stage's inputs count their earliest times from the register nearest the mean clock arrival, so clocked
# at the mean the stage misses hold from the ports at FF by about 55 ps. Built by the tree builder as skew from
# a latency on its pins, the lead brought the rest of the tree about 50 ps later at SS, and the tree had 728
# cells against 394 (run R18). The pins go on a branch of their own once the tree is built (post_cts.tcl).
set ::capture_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "u_capture.u_stage0.*" [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend ::capture_clock_pins [$inst getName]
    [$inst findITerm CLK] disconnect
  }
}
puts "pre_cts: [llength $::capture_clock_pins] clock pins of the west capture stage taken off the tree"
