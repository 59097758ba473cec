# Floorplan and scan check

set failures 0
proc check {condition text} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "check: pass  $text"
  } else {
    puts "check: FAIL  $text"
    incr failures
  }
}

# Read the inputs, failing on any that is missing
foreach name {LEVEL CHECK_DEF CHECK_LEFS CHECK_CONFIG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check: FAIL  $name is not set"
    exit 1
  }
}
set level $::env(LEVEL)
foreach file [concat $::env(CHECK_LEFS) $::env(CHECK_DEF) $::env(CHECK_CONFIG)] {
  if {![file readable $file]} {
    puts "check: FAIL  missing input $file"
    exit 1
  }
}
puts "check: $level from $::env(CHECK_DEF)"

# Read the flow settings
set settings {}
foreach line [split [read [open $::env(CHECK_CONFIG)]] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    error "check: the flow settings lack $name"
  }
  return [dict get $settings $name]
}

# Read the layout
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# Targets of each level
switch $level {
  ctx_engine {
    set utilization_target 53.0
    set top_layer M6
    set supply_layer M6
    set pin_sides {rx_* bottom tx_* bottom req_* top rsp_* top cmd_* top clk_core top rst_core_n top scan_* top}
  }
  amesbury_sem {
    set utilization_target ""
    set top_layer M7
    set supply_layer M9
    set pin_sides {rx* bottom tx* bottom capture_in* left capture_out* right apb_* top clk_* top rst_* top scan_* top}
  }
  default {
    puts "check: FAIL  unknown level $level"
    exit 1
  }
}

# Check routing layers of the flow and of the pins
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
check {[setting MAX_ROUTING_LAYER] eq $top_layer} "signals route up to $top_layer (MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER])"
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] eq "SIGNAL" && [$layer getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check {[llength $high_pins] == 0} "no signal pin above $top_layer ([llength $high_pins] found)"

# Check utilization: cells, taps and macros over the core
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {[$master isBlock]} {
    lappend macros $inst
  }
  set cell_area [expr {$cell_area + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
if {$utilization_target ne ""} {
  check {abs($utilization - $utilization_target) <= 4.0} "utilization [format %.1f $utilization]% within 4 points of $utilization_target%"
} else {
  puts "check: info  utilization [format %.1f $utilization]%"
}

# Check macros: upright, inside the core, with their keep-out free of cells
set halo [expr {[setting MACRO_ROWS_HALO_X] * $dbu}]
foreach macro $macros {
  set name [$macro getName]
  set orient [$macro getOrient]
  check {$orient in {R0 MY}} "$name stands $orient (R0 or MY)"
  set box [$macro getBBox]
  check {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} "$name lies inside the core"
  set status [$macro getPlacementStatus]
  check {$status in {FIRM LOCKED COVER}} "$name is fixed ($status)"
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo
        && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr intruders
    }
  }
}
check {$intruders == 0} "no cell within [setting MACRO_ROWS_HALO_X] um of a macro ($intruders found)"

# Check that no two macros overlap and each sits on the manufacturing grid
set grid [expr {round([$tech getManufacturingGrid])}]
set overlaps 0
set off_grid 0
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    incr off_grid
  }
  foreach other $macros {
    if {$other eq $macro} {
      continue
    }
    set them [$other getBBox]
    if {[$box xMax] > [$them xMin] && [$box xMin] < [$them xMax] && [$box yMax] > [$them yMin] && [$box yMin] < [$them yMax]} {
      incr overlaps
    }
  }
}
check {$overlaps == 0} "no two macros overlap ([expr {$overlaps / 2}] pairs found)"
check {$off_grid == 0} "every macro on the manufacturing grid ($off_grid off it)"

# Check that every cell and macro has its supply pins on a supply net
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
check {[llength $unconnected] == 0} "every supply pin on a supply net ([llength $unconnected] not[expr {[llength $unconnected] ? ": [lrange $unconnected 0 3]" : ""}])"

# Check pin sides
proc pin_side {bterm die} {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box yMax] >= [$die yMax]} { return top }
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
  }
  return none
}
foreach {pattern side} $pin_sides {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || ![string match $pattern [$bterm getName]]} {
      continue
    }
    incr count
    if {[pin_side $bterm $die] ne $side} {
      lappend wrong [$bterm getName]
    }
  }
  check {$count > 0 && [llength $wrong] == 0} "$count pins $pattern on the $side edge ([llength $wrong] elsewhere[expr {[llength $wrong] ? ": [lrange $wrong 0 3]" : ""}])"
}

# Check supply pins
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
  set above [lmap layer [lsort -unique $layers] { expr {[[$tech findLayer $layer] getRoutingLevel] > $supply_level ? $layer : [continue]} }]
  check {$supply_layer in $layers && [llength $above] == 0} "$net_name pins on $supply_layer and none above ([lsort -unique $layers])"
}

# Follow a net through buffers and inverters to the pins that it reaches
proc reached {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      }
    }
  }
  return $found
}

# Trace a clock pin back to its port
proc clock_of {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# Check chains: each scan input reaches its scan output through flops of one clock
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    incr scan_flops
  }
  if {[string match "DFF*" [[$inst getMaster] getName]]} {
    check 0 "[$inst getName] is a flop without scan"
  }
}
set chained 0
foreach plan [setting SCAN_CHAINS] {
  lassign [split $plan :] clock first_bit chains
  for {set bit $first_bit} {$bit < $first_bit + $chains} {incr bit} {
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    if {$scan_in eq "NULL" || [$block findBTerm "scan_out\[$bit\]"] eq "NULL"} {
      check 0 "chain $bit has its scan_in\[$bit\] and scan_out\[$bit\] ports"
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set clocks {}
    set last ""
    set ended 0
    while {$net ne "NULL" && $length <= $scan_flops} {
      set next [lsearch -all -inline -index 0 [reached $net] flop]
      if {[lsearch -exact [lmap entry [reached $net] { lindex $entry 1 }] "scan_out\[$bit\]"] >= 0 && $length > 0} {
        set ended 1
        break
      }
      if {[llength $next] != 1} {
        break
      }
      set last [lindex $next 0 1]
      lappend clocks [clock_of [$last findITerm CLK]]
      incr length
      set net [[$last findITerm QN] getNet]
    }
    incr chained $length
    set clocks [lsort -unique $clocks]
    check {$ended && $clocks eq $clock} "chain $bit: $length flops from scan_in\[$bit\] to scan_out\[$bit\] on [expr {$clocks eq "" ? "no clock" : $clocks}]"
    if {$last ne ""} {
      check {![regexp {\.stage1_reg|\.stage_reg\[0\]} [string map {\\ ""} [$last getName]]]} "chain $bit does not end on a synchronizer's first stage"
    }
  }
}
check {$scan_flops > 0 && $chained == $scan_flops} "$chained of $scan_flops scan flops on the chains"

# Check scan enable buffering
set scan_enable [$block findNet scan_en]
check {$scan_enable ne "NULL" && [llength [$scan_enable getITerms]] <= 64} "scan_en drives a buffer tree ([expr {$scan_enable eq "NULL" ? 0 : [llength [$scan_enable getITerms]]}] loads at the port)"

# Check the partition row of the top: port order, channels and south strip
if {$level eq "amesbury_sem"} {
  set row {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ctx_engine"} {
      lappend row [list [[$inst getBBox] xMin] $inst]
    }
  }
  set row [lsort -integer -index 0 $row]
  check {[llength $row] == 4} "four partitions in the row ([llength $row] found)"
  set names [lmap entry $row { [lindex $entry 1] getName }]
  check {$names eq {u_ctx0 u_ctx1 u_ctx2 u_ctx3}} "partitions in port order west to east ($names)"
  set edge [$die xMin]
  foreach entry $row {
    set box [[lindex $entry 1] getBBox]
    set channel [expr {([$box xMin] - $edge) / $dbu}]
    check {$channel <= 12.0} "channel west of [[lindex $entry 1] getName] [format %.2f $channel] um (at most 12)"
    set strip [expr {([$box yMin] - [$die yMin]) / $dbu}]
    check {$strip >= 7.5 && $strip <= 12.0} "south strip under [[lindex $entry 1] getName] [format %.2f $strip] um (8, at most 12)"
    set edge [$box xMax]
  }
  set channel [expr {([$die xMax] - $edge) / $dbu}]
  check {$channel <= 12.0} "channel at the east end [format %.2f $channel] um (at most 12)"
}

# Verdict
if {$failures} {
  puts "check: $level FAILED, $failures findings"
  exit 1
}
puts "check: $level passed"
