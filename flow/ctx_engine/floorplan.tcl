# Context engine floorplan

# Core outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
puts "floorplan: core [format %.2f [expr {$core_right - $core_left}]] x [format %.2f [expr {$core_top - $core_bottom}]] um"

# Find the context banks by master and name
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    regexp {u_bank([0-9])} [$inst getName] -> index
    lappend banks [list $index $inst]
  }
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 4} {
  error "floorplan: expected 4 context banks, found [llength $banks]"
}

# Place the banks as two facing pairs along the north edge, every pin edge towards the middle
# Banks 1 and 2 face each other across the centre column that holds the window and forwarding logic, and
# banks 0 and 3 face it from the core's edges across a narrow channel for their hold buffers; their wires
# cross banks 1 and 2 on M5 and M6.
set master [[lindex $banks 0 1] getMaster]
set bank_width [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]
set channel 10.0
set bank_y [expr {$core_top - $bank_height}]
set bank_x [list \
  $core_left \
  [expr {$core_left + $bank_width + $channel}] \
  [expr {$core_right - 2 * $bank_width - $channel}] \
  [expr {$core_right - $bank_width}]]
set bank_orient {MY MY R0 R0}
foreach entry $banks x $bank_x orient $bank_orient {
  set inst [lindex $entry 1]
  set x [expr {$core_left + floor(($x - $core_left) / 0.054 + 1e-6) * 0.054}]
  set y [expr {$core_bottom + floor(($bank_y - $core_bottom) / 0.27 + 1e-6) * 0.27}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts "floorplan: [$inst getName] at $x $y $orient"
}

# Swap every flop for its scan flop
source $::env(FLOW_DIR)/common/scan_swap.tcl
