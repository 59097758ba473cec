# Amesbury-SEM top pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set height [expr {[$die dy] / double($dbu)}]

# Put each port's streams under its partition, receive west of transmit
foreach inst [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "ctx_engine" ? [$inst getName] : [continue]}
}]] {
  regexp {([0-9])$} $inst -> port
  set box [[$block findInst $inst] getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  set half [expr {($left + $right) / 2}]
  set_io_pin_constraint -pin_names [get_ports "rx${port}_*"] -region bottom:[expr {$left + 2}]-[expr {$half - 2}]
  set_io_pin_constraint -pin_names [get_ports "tx${port}_*"] -region bottom:[expr {$half + 2}]-[expr {$right - 2}]
  puts "pins: port $port streams under $inst"
}

# Put the capture bus in through the west edge and out through the east edge, at the corridor
set_io_pin_constraint -pin_names [get_ports capture_in*] -region left:120-[expr {$height - 20}]
set_io_pin_constraint -pin_names [get_ports capture_out*] -region right:120-[expr {$height - 20}]

# Put APB, clocks, resets and scan on the north edge
set_io_pin_constraint -pin_names [get_ports {apb_* clk_* rst_* scan_*}] -region top:*
