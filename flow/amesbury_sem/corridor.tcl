# Capture corridor and request band wiring

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Load the router's per-net layer command
source $::env(NET_LAYERS_TCL)

# Planned layers, repeater cell and longest span
# Most of the bus's power is its wires' switching, which the repeaters do not change; a BUFx12f has four
# times a BUFx4's input and more internal power, and its chains drew 1.5 mW more at TT. A BUFx4 drives a
# straight 120 um span well inside the kit's 320 ps slew limit (bus plan, Repeater pitch), so a hop between
# capture stages of up to 360 um takes three spans, and a longer one four.
set corridor_layers M4-M6
set band_layers M4-M7
set repeater_cell BUFx4_ASAP7_75t_R
set pitch 120.0
set long_net 20.0

namespace eval ::corridor {}

# Centre of an instance in um
proc ::corridor::centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Half perimeter of a net's pins in um
proc ::corridor::span {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [::corridor::centre [$iterm getInst]] x y
      set x [expr {$x * $dbu}]
      set y [expr {$y * $dbu}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

# Follow a net downstream through buffers; returns the buffers, the pins beyond them and the nets passed
proc ::corridor::run {net} {
  set buffers {}
  set sinks {}
  set nets {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $sinks $nets]
}

# Follow a net upstream through buffers to its driving pin; returns the buffers and that pin
proc ::corridor::source {net} {
  set buffers {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [list $buffers $driver]
    }
    lappend buffers [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Take out buffers given as database instances
proc ::corridor::remove {insts} {
  if {![llength $insts]} {
    return
  }
  remove_buffers {*}[lmap inst $insts {get_full_name [sta::db_inst_to_sta $inst]}]
}

# Give each bit a lane of its own across the corridor, in the order of its ports on the west and east edges
# Placement bunched the stage registers at the top and bottom of their fences, and their wires crowded the
# tracks left between the power grid's via stacks at every M5 column. Each register moves to its bit's lane
# and keeps its place along the corridor; detailed placement legalizes it.
set fence_box [lindex [[$block findRegion capture_stage0] getBoundaries] 0]
set lane_bottom [expr {[$fence_box yMin] / $dbu}]
set lane_top [expr {[$fence_box yMax] / $dbu}]
set bits {}
foreach bterm [$block getBTerms] {
  if {![regexp {^capture_in_(data|side)(\[[0-9]+\])$} [$bterm getName] -> field index]} {
    continue
  }
  set output [$block findBTerm "capture_out_$field$index"]
  if {$output eq "NULL"} {
    error "corridor: no capture_out_$field$index"
  }
  set middle 0.0
  foreach port [list $bterm $output] {
    set box [$port getBBox]
    set middle [expr {$middle + ([$box yMin] + [$box yMax]) / 4.0 / $dbu}]
  }
  lappend bits [list $middle "${field}_out$index"]
}
set lane_pitch [expr {($lane_top - $lane_bottom) / [llength $bits]}]
set lane 0
set moved 0
foreach bit [lsort -real -index 0 $bits] {
  set y [expr {$lane_bottom + ($lane + 0.5) * $lane_pitch}]
  foreach stage {0 1 2} {
    set inst [$block findInst "u_capture.u_stage$stage.[lindex $bit 1]\$_DFF_P_"]
    if {$inst eq "NULL"} {
      error "corridor: no register u_capture.u_stage$stage.[lindex $bit 1]"
    }
    set height [[$inst getMaster] getHeight]
    $inst setLocation [lindex [$inst getLocation] 0] [expr {round($y * $dbu - $height / 2.0)}]
    incr moved
  }
  incr lane
}
puts "corridor: $moved stage registers on $lane lanes [format %.3f $lane_pitch] um apart,\
  [format %.1f $lane_bottom]-[format %.1f $lane_top] um"

# Find each bit's path from a capture stage to the next, with the buffers that placement put on it
# A scan chain may run on into the next stage; its scan input stays on the register's own net.
set hops {}
set placed_buffers {}
foreach stage {0 1} {
  set next "u_capture.u_stage[expr {$stage + 1}].*"
  foreach inst [$block getInsts] {
    if {![string match "u_capture.u_stage$stage.*" [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output $iterm
      }
    }
    lassign [::corridor::run [$output getNet]] buffers sinks
    set far {}
    foreach sink $sinks {
      if {[string match $next [[$sink getInst] getName]] && [[$sink getMTerm] getName] ne "SI"} {
        lappend far $sink
      }
    }
    if {[llength $far] != 1} {
      error "corridor: [$inst getName] reaches [llength $far] pins of the next stage, not one"
    }
    lappend hops [list $stage $inst [lindex $far 0]]
    lappend placed_buffers {*}$buffers
  }
}
puts "corridor: [llength $hops] bit hops between capture stages, [llength $placed_buffers] buffers from placement taken out"
::corridor::remove [lsort -unique $placed_buffers]

# Put a repeater chain on each bit hop: a launch repeater at the stage register, then one every pitch
# The register's own net keeps its scan neighbour and stays free for hold repair; the chain's cells and
# wires are kept from later repair and held to the corridor's layers. The launch repeater joins its stage's
# fence, which would otherwise push it out to the fence's edge and crowd the wires there.
set chain_cells {}
set chain_nets {}
set longest 0.0
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]
set slot_pitch [expr {[[[ord::get_db] findMaster $repeater_cell] getWidth] / $dbu + 0.108}]
set row_slots {}
set span_counts {}
foreach hop $hops {
  lassign $hop stage inst sink
  set fence [$block findGroup capture_stage$stage]
  if {$fence eq "NULL"} {
    error "corridor: no fence capture_stage$stage"
  }
  lassign [::corridor::centre $inst] x0 y0
  lassign [::corridor::centre [$sink getInst]] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set spans [expr {max(1, int(ceil($length / $pitch)))}]
  set longest [expr {max($longest, $length / $spans)}]
  dict incr span_counts $spans
  set load [sta::db_to_sta_pin $sink]
  for {set step [expr {$spans - 1}]} {$step >= 0} {incr step -1} {
    set x [expr {$x0 + ($x1 - $x0) * $step / $spans}]
    set y [expr {$y0 + ($y1 - $y0) * $step / $spans}]
    # Spread the repeaters that share a row along it, alternately east and west of the hop's point
    # Left on one spot, legalizing pushed half of them out of the corridor, and their wires with them.
    if {$step > 0} {
      set slot "$stage,$spans,$step,[expr {round($y / $row_height)}]"
      set taken [expr {[dict exists $row_slots $slot] ? [dict get $row_slots $slot] : 0}]
      dict set row_slots $slot [expr {$taken + 1}]
      set x [expr {$x + ($taken % 2 ? 1 : -1) * (($taken + 1) / 2) * $slot_pitch}]
    }
    set buffer [insert_buffer -buffer_cell $repeater_cell -load_pins $load -location [list $x $y] \
      -buffer_name capture_repeater -net_name capture_wire]
    lappend chain_cells $buffer
    if {$step == 0} {
      $fence addInst [sta::sta_to_db_inst $buffer]
    }
    set wire [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]
    lappend chain_nets $wire
    set load [get_pins [get_full_name $buffer]/A]
  }
}
foreach object [concat $chain_cells $chain_nets] {
  set_dont_touch $object
}
::net_layers $corridor_layers $chain_nets
puts "corridor: [llength $chain_cells] repeaters of $repeater_cell on [llength $hops] bit hops\
  ([join [lmap {spans count} [lsort -stride 2 -integer -index 0 $span_counts] {expr {"$count of $spans spans"}}] {, }]),\
  longest span [format %.1f $longest] um, [llength $chain_nets] nets on $corridor_layers"

# Hold the long nets between the capture ports and the edge stages to M4 up to M7
# These stay free for repair, since the port timing at the edges needs hold buffers there.
set edge_nets {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match capture_in* $name]} {
    lassign [::corridor::run [$bterm getNet]] buffers sinks nets
  } elseif {[string match capture_out* $name]} {
    lassign [::corridor::source [$bterm getNet]] buffers driver
    set nets [list [$bterm getNet]]
    foreach buffer $buffers {
      lappend nets [[$buffer findITerm A] getNet]
    }
    if {$driver ne ""} {
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
  } else {
    continue
  }
  foreach net $nets {
    if {[::corridor::span $net] >= $long_net} {
      lappend edge_nets [sta::db_net_to_sta $net]
    }
  }
}
::net_layers $band_layers $edge_nets
puts "corridor: [llength $edge_nets] long nets at the capture ports on $band_layers"

# Take the request channels' vertical runs straight from each partition's pins to its station
# A run is shorter than the pitch, so it gets no repeater; placement's buffers come out, and the run is kept
# from later repair and held to the band's layers.
set run_buffers {}
set run_pins {}
foreach partition [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "ctx_engine" ? $inst : [continue]}
}]] {
  foreach iterm [$partition getITerms] {
    if {![regexp {^req_(valid|data|ready)} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lassign [::corridor::run [$iterm getNet]] buffers
    } else {
      lassign [::corridor::source [$iterm getNet]] buffers
    }
    lappend run_buffers {*}$buffers
    lappend run_pins $iterm
  }
}
::corridor::remove [lsort -unique $run_buffers]
set run_nets [lmap iterm $run_pins {sta::db_net_to_sta [$iterm getNet]}]
foreach net $run_nets {
  set_dont_touch $net
}
::net_layers $band_layers $run_nets
set longest 0.0
foreach iterm $run_pins {
  set longest [expr {max($longest, [::corridor::span [$iterm getNet]])}]
}
puts "corridor: [llength $run_nets] request runs from the partitions' pins, [llength $run_buffers] buffers\
  from placement taken out, longest [format %.1f $longest] um, on $band_layers"

# Hold every long net of the stations to the band's layers
set band_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set station 0
  foreach iterm [$net getITerms] {
    if {[string match u_station* [[$iterm getInst] getName]]} {
      set station 1
      break
    }
  }
  if {$station && [::corridor::span $net] >= $long_net} {
    lappend band_nets [sta::db_net_to_sta $net]
  }
}
::net_layers $band_layers $band_nets
puts "corridor: [llength $band_nets] long station nets on $band_layers"

# Report the worst slew on the chains against the estimated wires
estimate_parasitics -placement
set worst_slew 0.0
set worst_pin ""
foreach wire $chain_nets {
  foreach pin [get_pins -of_objects $wire -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts "corridor: worst chain slew [format %.1f $worst_slew] ps at $worst_pin"
