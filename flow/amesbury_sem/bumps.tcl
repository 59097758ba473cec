# Bump feed points for the drop analysis

# Read the kit's technology, the macros and the layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(BUMP_LEFS) {
  read_lef $lef
}
read_def $::env(BUMP_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# Collect each rail's M9 straps as x ranges with their y extent
proc straps_of {block net_name} {
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend found [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  return $found
}

# Place 16 um pads on a 50 um pitch for each rail, the ground pads half a pitch off the supply pads
# Each pad feeds the straps of its rail under it at four points along the strap, since a single point
# a pad overstates the drop on the thin top layer.
set pad 16.0
set pitch 50.0
set out [open $::env(BUMP_TOML) w]
puts $out "sources.VDD = \["
foreach net {VDD VSS} first {25.0 50.0} {
  if {$net eq "VSS"} {
    puts $out "\]\nsources.VSS = \["
  }
  set straps [straps_of $block $net]
  set pads 0
  set points 0
  for {set y $first} {$y + $pad / 2 <= $height} {set y [expr {$y + $pitch}]} {
    for {set x $first} {$x + $pad / 2 <= $width} {set x [expr {$x + $pitch}]} {
      incr pads
      foreach strap $straps {
        lassign $strap left right bottom top
        set middle [expr {($left + $right) / 2}]
        if {$middle < $x - $pad / 2 || $middle > $x + $pad / 2} {
          continue
        }
        foreach offset {-6.0 -2.0 2.0 6.0} {
          set point_y [expr {$y + $offset}]
          if {$point_y > $bottom && $point_y < $top} {
            puts $out [format {  ["M9", %.3f, %.3f],} $middle $point_y]
            incr points
          }
        }
      }
    }
  }
  puts "bumps: $net $pads pads, $points feed points on [llength $straps] M9 straps"
}
puts $out "\]"
close $out
puts "bumps: wrote $::env(BUMP_TOML)"
