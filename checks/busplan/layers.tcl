# Bus wire length by layer

proc say {text} {
  puts "busplan: $text"
}
proc stop {text} {
  puts "busplan: FAIL $text"
  exit 1
}

# Read the settings, failing on any that is missing
foreach name {BUS_ODB BUS_NETS BUS_STATIONS BUS_OUT BUS_PLACES BUS_RUNS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach file [list $::env(BUS_ODB) $::env(BUS_NETS) $::env(BUS_STATIONS)] {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}

# Read the routed top
read_db $::env(BUS_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
say "routed top $::env(BUS_ODB)"

# Find a net by the timer's name, which escapes brackets that the database keeps plain
proc find_net {name} {
  global block
  foreach candidate [list $name [string map {\\ ""} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL" && $net ne ""} {
      return $net
    }
  }
  return ""
}

# Add up each net's wire shapes by layer; a segment's length is its long side less its width
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set long_run [expr {20 * $units}]
set runs [open $::env(BUS_RUNS) w]
puts $runs "bus,layer,y_um,length_um"
set missing 0
set unrouted 0
set count 0
set handle [open $::env(BUS_NETS)]
while {[gets $handle line] >= 0} {
  lassign [split $line \t] bus name
  if {$bus eq "" || $name eq ""} {
    stop "unparsed line '$line' in $::env(BUS_NETS)"
  }
  set net [find_net $name]
  if {$net eq ""} {
    incr missing
    if {$missing <= 10} {
      say "net $name of $bus is not in the routed top"
    }
    continue
  }
  incr count
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    incr unrouted
    continue
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set width [expr {min([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
    set long [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
    set key $bus,$layer
    if {![info exists length($key)]} {
      set length($key) 0
    }
    set length($key) [expr {$length($key) + $long - $width}]

    # Keep the long horizontal runs, whose heights give the bus's band
    set dx [expr {[$shape xMax] - [$shape xMin]}]
    if {$dx > $long_run && $dx > [$shape yMax] - [$shape yMin]} {
      puts $runs [format "%s,%s,%.2f,%.1f" $bus $layer [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $units}] \
        [expr {double($long - $width) / $units}]]
    }
  }
}
close $handle
close $runs
if {$missing} {
  stop "$missing bus nets are not in the routed top"
}
say "$count nets measured, $unrouted without wires"

# Place each station at the mean of its registers
set handle [open $::env(BUS_STATIONS)]
while {[gets $handle line] >= 0} {
  lassign [split $line \t] bus step label cell
  if {$cell eq ""} {
    stop "unparsed line '$line' in $::env(BUS_STATIONS)"
  }
  set instance [$block findInst [string map {\\ ""} $cell]]
  if {$instance eq "NULL" || $instance eq ""} {
    stop "station register $cell is not in the routed top"
  }
  set box [$instance getBBox]
  set key $bus\t$step\t$label
  lappend place_x($key) [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  lappend place_y($key) [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}
close $handle
set output [open $::env(BUS_PLACES) w]
puts $output "bus,step,station,x_um,y_um,x_min_um,x_max_um"
foreach key [lsort -dictionary [array names place_x]] {
  lassign [split $key \t] bus step label
  set count [llength $place_x($key)]
  set x [expr {[tcl::mathop::+ {*}$place_x($key)] / $count}]
  set y [expr {[tcl::mathop::+ {*}$place_y($key)] / $count}]
  puts $output [format "%s,%s,%s,%.1f,%.1f,%.1f,%.1f" $bus $step $label $x $y \
    [tcl::mathfunc::min {*}$place_x($key)] [tcl::mathfunc::max {*}$place_x($key)]]
}
close $output

# Write the lengths in um
set output [open $::env(BUS_OUT) w]
puts $output "bus,layer,length_um"
foreach key [lsort -dictionary [array names length]] {
  lassign [split $key ,] bus layer
  puts $output "$bus,$layer,[format %.1f [expr {double($length($key)) / $units}]]"
}
close $output
say "wrote $::env(BUS_OUT), $::env(BUS_PLACES) and $::env(BUS_RUNS)"
