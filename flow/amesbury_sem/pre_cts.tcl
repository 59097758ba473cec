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
