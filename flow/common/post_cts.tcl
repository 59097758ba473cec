# Macro clocks and timing repair after the clock tree

set block [ord::get_db_block]

# Follow a net up through buffers and inverters to the clock port
# A leaf behind a clock gate can lie nearer to a macro than any free leaf, and a macro hung on it is
# clocked only while that gate is open.
proc reaches_clock_port {net} {
  for {set level 0} {$level < 64} {incr level} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return 0
    }
    set net $input
  }
  return 0
}

# Find the leaf nets of the register tree and the places of their pins
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set places {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend places [list $x $y]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] ne "CLK" || ![[[$iterm getInst] getMaster] isSequential]} {
      set places {}
      break
    }
  }
  if {$driver ne "" && [llength $places] > 1 && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]
      && [reaches_clock_port $net]} {
    lappend leaves [list $net $places]
  }
}
puts "post_cts: [llength $leaves] leaf nets on the register tree"

# Give each macro clock pin a buffer of its own beside it, fed from the net above a nearby leaf
# A leaf net stretched to a macro's pin gave its pin 120 ps of slew; the new buffer stands in for the leaf
# buffer, so the macro is clocked with the registers.
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set index 0
foreach inst_name $::detached_clock_pins {
  set macro [$block findInst $inst_name]
  set pin [$macro findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Find the leaf net that passes nearest to the pin
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign $leaf net places
    foreach place $places {
      lassign $place x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $net
        set best $distance
      }
    }
  }
  if {$nearest eq ""} {
    error "post_cts: no leaf net for $inst_name/clk"
  }

  # Copy its driver beside the pin, outside the macro's halo
  set leaf_buffer ""
  foreach iterm [$nearest getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  set master [$leaf_buffer getMaster]
  set buffer [odb::dbInst_create $block $master "clkbuf_macro_${index}_clk_core"]
  set net [odb::dbNet_create $block "clknet_macro_${index}_clk_core"]
  $net setSigType CLOCK
  set macro_box [$macro getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - int(2.0 * $dbu) - [$master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + int(2.0 * $dbu)}]
  }
  set y [expr {min($pin_y, [$macro_box yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts "post_cts: $inst_name/clk on [$buffer getName] ([$master getName]), fed by [$parent getName] beside [$nearest getName]"
  incr index
}
global_connect

# Estimate the wires from the extraction rules from here on, and pad only the ends that miss hold
source $::env(TIMING_SETTINGS_TCL)

# Time the ports against the built tree
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Order the scan chains against the tree's leaves
source $::env(FLOW_DIR)/common/scan_reorder.tcl
::scan_reorder::run
estimate_parasitics -placement
puts "post_cts: before repair"
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "post_cts: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
