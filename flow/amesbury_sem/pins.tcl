# Amesbury-SEM top pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set height [expr {[$die dy] / double($dbu)}]

# Find the span of the partition's receive and transmit pins on its south edge
proc stream_span {master prefix} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set found {}
  foreach mterm [$master getMTerms] {
    if {[string match "${prefix}_*" [$mterm getName]]} {
      set box [$mterm getBBox]
      lappend found [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  return [list [tcl::mathfunc::min {*}$found] [tcl::mathfunc::max {*}$found]]
}

# Put each port's streams under its partition's stream pins, receive west of transmit
# The ports spread 10 um beyond the pins on the outer sides and meet halfway between them.
set partitions [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "ctx_engine" ? [$inst getName] : [continue]}
}]]
set master [[$block findInst [lindex $partitions 0]] getMaster]
lassign [stream_span $master rx] rx_first rx_last
lassign [stream_span $master tx] tx_first tx_last
set split [expr {($rx_last + $tx_first) / 2}]
puts "pins: receive pins [format %.1f $rx_first]-[format %.1f $rx_last] um, transmit pins [format %.1f $tx_first]-[format %.1f $tx_last] um into the partition"
foreach inst $partitions {
  regexp {([0-9])$} $inst -> port
  set left [expr {[[[$block findInst $inst] getBBox] xMin] / double($dbu)}]
  set_io_pin_constraint -pin_names [get_ports "rx${port}_*"] \
    -region bottom:[expr {$left + $rx_first - 10}]-[expr {$left + $split - 0.5}]
  set_io_pin_constraint -pin_names [get_ports "tx${port}_*"] \
    -region bottom:[expr {$left + $split + 0.5}]-[expr {$left + $tx_last + 10}]
  puts "pins: port $port streams under $inst"
}

# Put the capture bus in through the west edge and out through the east edge, at the corridor
set_io_pin_constraint -pin_names [get_ports capture_in*] -region left:120-[expr {$height - 20}]
set_io_pin_constraint -pin_names [get_ports capture_out*] -region right:120-[expr {$height - 20}]

# Put APB, clocks, resets and scan on the north edge
set_io_pin_constraint -pin_names [get_ports {apb_* clk_* rst_* scan_*}] -region top:*
