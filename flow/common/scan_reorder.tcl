# Scan chain order against the clock tree
#
# The chains are stitched after the first global placement, before the tree exists, so a link often joins
# flops on different leaves, and one whose capturing flop is clocked later needs hold buffers. Once the tree
# is built, each chain keeps its flops and its ends' ports, and is ordered again: leaves by falling clock
# arrival, so that a link between leaves goes from a later flop to an earlier one, and the flops of a leaf by
# nearest neighbour. Arrivals within one bin count as equal, and such leaves go in a serpentine by place.
# On a large die a chain is ordered in segments of SCAN_REORDER_SEGMENT flops along its stitched order, so
# that it keeps its path and ends and no link runs far: a long link is timed in the functional mode too.

namespace eval ::scan_reorder {}

# Follow a net through buffers and inverters; returns {flop net} for the first scan input found, with the
# net that feeds it, or {} where the net's tree feeds none
proc ::scan_reorder::next_flop {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* $master]} {
        return [list $inst $net]
      }
      if {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return {}
}

# Whether a net's tree of buffers and inverters reaches a hardened block
proc ::scan_reorder::feeds_block {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        return 1
      }
      if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return 0
}

# Follow a net through buffers and inverters to a port; returns the load pin on the port's own net
# (the port, or the input of the buffer that drives it), or "" where the tree does not reach the port
proc ::scan_reorder::port_load {net port} {
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[$port getNet] eq $net} {
      return $port
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "A" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq [$port getNet] && [llength [$output getITerms]] == 1} {
        return $iterm
      }
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
  }
  return ""
}

# Flops of each chain, from its scan input port to its scan output port, with the net that feeds the first
# flop and the pin that takes the last flop's output to the port
proc ::scan_reorder::chains {block} {
  set chains {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    # A top-level chain that enters a partition is left as stitched
    if {[::scan_reorder::feeds_block $net]} {
      continue
    }
    set found [::scan_reorder::next_flop $net]
    if {![llength $found]} {
      error "scan_reorder: scan_in\[$bit\] feeds no scan input"
    }
    lassign $found flop in_net
    set members {}
    while {[llength $found]} {
      if {[llength $members] > 100000} {
        error "scan_reorder: chain $bit does not end"
      }
      lassign $found flop
      lappend members $flop
      set found [::scan_reorder::next_flop [[$flop findITerm QN] getNet]]
    }
    set out [$block findBTerm "scan_out\[$bit\]"]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      error "scan_reorder: no scan_out\[$bit\]"
    }
    set out_pin [::scan_reorder::port_load [[[lindex $members end] findITerm QN] getNet] $out]
    if {$out_pin eq ""} {
      error "scan_reorder: chain $bit ends at [[lindex $members end] getName], which does not reach scan_out\[$bit\]"
    }
    dict set chains $bit [list $members $in_net $out_pin]
  }
  return $chains
}

# Take out buffers and inverters left without loads by the new order, back along their inputs
proc ::scan_reorder::sweep {nets} {
  set removed 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend nets $input
    }
  }
  return $removed
}

# Centre of an instance in database units
proc ::scan_reorder::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order one chain's flops against the tree
proc ::scan_reorder::order {members bin strip} {
  # Group the flops by leaf net, with the leaf's mean early arrival and centre
  set leaves {}
  foreach flop $members {
    set clock [[$flop findITerm CLK] getNet]
    set arrival [get_property [get_pins [$flop getName]/CLK] arrival_min_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      error "scan_reorder: no clock arrival at [$flop getName]"
    }
    dict lappend leaves [$clock getName] [list $flop $arrival]
  }
  set keys {}
  dict for {leaf entries} $leaves {
    set sum 0.0
    set xs 0
    set ys 0
    foreach entry $entries {
      lassign $entry flop arrival
      lassign [::scan_reorder::centre $flop] x y
      set sum [expr {$sum + $arrival}]
      incr xs $x
      incr ys $y
    }
    set count [llength $entries]
    set level [expr {int(floor(-$sum / $count / $bin))}]
    set row [expr {int($ys / $count / $strip)}]
    set along [expr {$row % 2 ? -$xs / $count : $xs / $count}]
    lappend keys [list $level $row $along $leaf]
  }
  set keys [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keys]]]

  # Walk each leaf by nearest neighbour, starting next to where the last one ended
  set ordered {}
  set here ""
  foreach key $keys {
    set left [lmap entry [dict get $leaves [lindex $key 3]] {lindex $entry 0}]
    while {[llength $left]} {
      set best 0
      if {$here ne ""} {
        lassign $here hx hy
        set best_distance -1
        for {set index 0} {$index < [llength $left]} {incr index} {
          lassign [::scan_reorder::centre [lindex $left $index]] x y
          set distance [expr {abs($x - $hx) + abs($y - $hy)}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
        }
      }
      set flop [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend ordered $flop
      set here [::scan_reorder::centre $flop]
    }
  }
  return $ordered
}

# Stitch a chain in a new order between its ports
proc ::scan_reorder::stitch {block members in_net out_pin} {
  # A chain must not end on a synchronizer's first stage
  set first_stage {\.stage1_reg|\.stage_reg\[0\]}
  if {[regexp $first_stage [string map {\\ ""} [[lindex $members end] getName]]]} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }

  # Scan input to the first flop, each flop's output to the next one's scan input
  set previous ""
  set left {}
  foreach flop $members {
    set si [$flop findITerm SI]
    lappend left [$si getNet]
    $si disconnect
    if {$previous eq ""} {
      $si connect $in_net
    } else {
      $si connect [::scan_reorder::output_net $block $previous]
    }
    set previous $flop
  }

  # The last flop's output to the port or its buffer
  if {[$out_pin getNet] ne "NULL"} {
    lappend left [$out_pin getNet]
  }
  $out_pin disconnect
  $out_pin connect [::scan_reorder::output_net $block $previous]
  return [list $members [::scan_reorder::sweep [lsort -unique $left]]]
}

# A flop's output net, made if missing
proc ::scan_reorder::output_net {block flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$flop getName]_QN"]
    [$flop findITerm QN] connect $net
  }
  return $net
}

# Count the links whose capturing flop sits on another leaf, clocked later than the launching one
proc ::scan_reorder::uphill {members bin} {
  set count 0
  set previous ""
  foreach flop $members {
    set arrival [get_property [get_pins [$flop getName]/CLK] arrival_min_rise]
    if {$previous ne "" && $arrival > $previous + $bin} {
      incr count
    }
    set previous $arrival
  }
  return $count
}

# Order every chain of the block; needs propagated clocks and parasitics
proc ::scan_reorder::run {{bin 4.0} {strip_um 10.0}} {
  set block [ord::get_db_block]
  set strip [expr {int($strip_um * [$block getDbUnitsPerMicron])}]
  set segment 0
  if {[info exists ::env(SCAN_REORDER_SEGMENT)] && $::env(SCAN_REORDER_SEGMENT) ne ""} {
    set segment $::env(SCAN_REORDER_SEGMENT)
  }
  set chains [::scan_reorder::chains $block]
  if {![dict size $chains]} {
    error "scan_reorder: no chain found"
  }
  dict for {bit chain} $chains {
    lassign $chain members in_net out_pin
    set before [::scan_reorder::uphill $members $bin]
    if {$segment > 0} {
      set ordered {}
      for {set first 0} {$first < [llength $members]} {incr first $segment} {
        set part [lrange $members $first [expr {$first + $segment - 1}]]
        lappend ordered {*}[::scan_reorder::order $part $bin $strip]
      }
    } else {
      set ordered [::scan_reorder::order $members $bin $strip]
    }
    if {[llength $ordered] != [llength $members]} {
      error "scan_reorder: chain $bit lost flops"
    }
    lassign [::scan_reorder::stitch $block $ordered $in_net $out_pin] ordered removed
    set after [::scan_reorder::uphill $ordered $bin]
    puts "scan_reorder: chain $bit, [llength $members] flops, links to a later leaf $before before, $after after,\
      $removed buffers and inverters left without loads taken out"
  }
}
