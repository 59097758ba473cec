# Amesbury-SEM top floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set middle [expr {($core_left + $core_right) / 2}]
puts "floorplan: core [format %.2f [expr {$core_right - $core_left}]] x [format %.2f [expr {$core_top - $core_bottom}]] um"

# Macros of one master, ordered by instance name
proc macros_of {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName] -> index]} {
      lappend found [list $index $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# Place a macro with its lower-left corner on the site grid, and fix it
proc put {inst x y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set left [expr {[$core xMin] / double($dbu)}]
  set bottom [expr {[$core yMin] / double($dbu)}]
  set x [expr {$left + round(($x - $left) / 0.054) * 0.054}]
  set y [expr {$bottom + round(($y - $bottom) / 0.27) * 0.27}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts "floorplan: [$inst getName] at [format %.3f $x] [format %.3f $y] $orient"
}

# Place the partitions in one row on the south edge, in port order
# The 8 um strip below holds the stream port buffers, and the channels between partitions stay at 10 um.
set partitions [macros_of ctx_engine {u_ctx([0-9])}]
if {[llength $partitions] != 4} {
  error "floorplan: expected 4 partitions, found [llength $partitions]"
}
set partition_width [expr {[[[lindex $partitions 0] getMaster] getWidth] / double($dbu)}]
set partition_height [expr {[[[lindex $partitions 0] getMaster] getHeight] / double($dbu)}]
set strip 8.0
set channel [expr {($core_right - $core_left - 4 * $partition_width) / 5}]
puts "floorplan: partition channels [format %.3f $channel] um, south strip $strip um"
set row_top [expr {$core_bottom + $strip + $partition_height}]
set partition_x {}
foreach inst $partitions {
  set x [expr {$core_left + $channel + [llength $partition_x] * ($partition_width + $channel)}]
  put $inst $x [expr {$core_bottom + $strip}] R0
  lappend partition_x $x
}

# Place the lookup ways in two facing pairs at the middle, top-aligned
# Ways 0 and 1 face each other across the west lookup channel and ways 2 and 3 across the east one; the
# compare logic sits in both channels and in the gap between the pairs.
set ways [macros_of fakeram7_2048x39 {u_way([0-9])}]
set way_width [expr {[[[lindex $ways 0] getMaster] getWidth] / double($dbu)}]
set way_height [expr {[[[lindex $ways 0] getMaster] getHeight] / double($dbu)}]
set lookup_channel 20.0
set pair_gap 6.0
set cluster [expr {4 * $way_width + 2 * $lookup_channel + $pair_gap}]
set cluster_left [expr {$middle - $cluster / 2}]
set cluster_right [expr {$middle + $cluster / 2}]
set way_y [expr {$core_top - $way_height - 0.3}]
put [lindex $ways 0] $cluster_left $way_y MY
put [lindex $ways 1] [expr {$cluster_left + $way_width + $lookup_channel}] $way_y R0
put [lindex $ways 2] [expr {$cluster_right - 2 * $way_width - $lookup_channel}] $way_y MY
put [lindex $ways 3] [expr {$cluster_right - $way_width}] $way_y R0

# Swap every flop for its scan flop
source $::env(FLOW_DIR)/common/scan_swap.tcl

# Capture corridor and request band above the partition row
# The corridor lies just above the partition row and the request band above it, so the capture bus and the
# request buses only cross, on the vertical layers. Its 34 um hold the bus's 576 lanes on M4 and M6 with a
# quarter of the tracks to spare where the power grid's via stacks stand at every M5 column (bus plan,
# Capture corridor); at 28 um the bus alone took all but a few of them there. The top stays 2 um below the
# lookup ways.
set corridor_bottom [expr {$row_top + 1.0}]
set corridor_top [expr {$row_top + 35.0}]
set band_bottom [expr {$corridor_top + 1.0}]
set band_top [expr {$band_bottom + 24.0}]
puts "floorplan: capture corridor [format %.1f $corridor_bottom]-[format %.1f $corridor_top] um, request band [format %.1f $band_bottom]-[format %.1f $band_top] um"

# Find the middle of the partition's channel pins on its north edge
set master [[lindex $partitions 0] getMaster]
set north_x {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$mterm getBBox]
  if {[$box yMax] >= [$master getHeight] - 1} {
    lappend north_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set pin_middle [expr {([tcl::mathfunc::min {*}$north_x] + [tcl::mathfunc::max {*}$north_x]) / 2}]
puts "floorplan: channel pins [llength $north_x], middle [format %.2f $pin_middle] um from the partition's west edge"

# Place each timer wheel above its partition's request band, clear of the lookup ways, pins towards the middle
set wheels [macros_of fakeram_256x64 {u_wheel([0-9])}]
set wheel_width [expr {[[[lindex $wheels 0] getMaster] getWidth] / double($dbu)}]
set wheel_y [expr {$band_top + 2.0}]
foreach inst $wheels x $partition_x {
  set wheel_x [expr {$x + $pin_middle - $wheel_width / 2}]
  if {$wheel_x < $middle} {
    set wheel_x [expr {min($wheel_x, $cluster_left - 10.0 - $wheel_width)}]
    put $inst $wheel_x $wheel_y MY
  } else {
    set wheel_x [expr {max($wheel_x, $cluster_right + 10.0)}]
    put $inst $wheel_x $wheel_y R0
  }
}

# Fence cells of a group into a box
# The box is snapped to the rows' sites: an edge between two sites leaves a gap narrower than any fill cell
# beside the cells inside, whose select layers then break their width rules (seen at port 2's stations in R06).
proc fence {name pattern left bottom right top} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [expr {[$site getWidth] / double($dbu)}]
  set site_height [expr {[$site getHeight] / double($dbu)}]
  set origin_x [expr {[lindex [$row getOrigin] 0] / double($dbu)}]
  set origin_y [expr {[lindex [$row getOrigin] 1] / double($dbu)}]
  set left [expr {$origin_x + round(($left - $origin_x) / $site_width) * $site_width}]
  set right [expr {$origin_x + round(($right - $origin_x) / $site_width) * $site_width}]
  set bottom [expr {$origin_y + round(($bottom - $origin_y) / $site_height) * $site_height}]
  set top [expr {$origin_y + round(($top - $origin_y) / $site_height) * $site_height}]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "floorplan: no cells for $name"
  }
  puts "floorplan: $name, $members cells in [format %.1f $left]-[format %.1f $right] x [format %.1f $bottom]-[format %.1f $top] um"
}

# Fence the capture stages at the west edge, the middle and the east edge of the corridor
# Each fence is twice the stage's flops in width, which leaves room for the hold buffers of the ports. The
# fences and the bus's lanes leave the corridor's top 4 um to the request buses, which cross under the
# lookup ways to the arbiter there.
set stage_width 32.0
set stage_top [expr {$corridor_top - 4.0}]
set stage_left [list $core_left [expr {$middle - $stage_width / 2}] [expr {$core_right - $stage_width}]]
foreach stage {0 1 2} left $stage_left {
  fence capture_stage$stage "u_stage$stage\\." $left $corridor_bottom [expr {$left + $stage_width}] $stage_top
}

# Keep the rest of the logic out of the corridor between the stage fences
# The capture bus takes most of the corridor's M4 and M6 tracks. The blockage is soft, so that it binds global
# placement only and the repeaters that follow it can still be legalized there.
set gaps [list [expr {$core_left + $stage_width}] [expr {$middle - $stage_width / 2}] \
  [expr {$middle + $stage_width / 2}] [expr {$core_right - $stage_width}]]
foreach {left right} $gaps {
  create_blockage -region [list $left $corridor_bottom $right $corridor_top] -soft
}
puts "floorplan: corridor between the stage fences blocked for global placement"

# Fence each port's request and response stations in the band above its channel pins
# The stations hold the partition's port budgets of 600 ps, so they stay over the pins rather than drift
# towards the lookup table; the 330 um hop to the middle is theirs to take.
set station_width 90.0
foreach inst $partitions x $partition_x {
  regexp {([0-9])$} [$inst getName] -> port
  set left [expr {$x + $pin_middle - $station_width / 2}]
  fence stations$port "^(u_station$port|u_router$port)\\.|^partition_reset_n\\\\?\\\[$port\\\\?\\\]" \
    $left $band_bottom [expr {$left + $station_width}] $band_top
}
