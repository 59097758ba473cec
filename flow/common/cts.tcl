# Clock tree preparation

# Price clock wires on M5, where the trunks run
# The platform prices them at 51 ohm/um; M5 has 19.
set_wire_rc -clock -layer M5

# Take the macros' clock pins off the clock net
# The tree builder gives macros a tree of their own, clocked apart from the registers; each pin is fed
# from the register tree once that is built.
set ::detached_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  lappend ::detached_clock_pins [$inst getName]
  $pin disconnect
}
puts "cts: [llength $::detached_clock_pins] macro clock pins taken off the tree"
