# Layout figures of one level

proc stop {text} {
  puts "figures: FAIL $text"
  exit 1
}

# Read the inputs, failing on any that is missing
foreach name {FIG_LEVEL FIG_DEF FIG_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set level $::env(FIG_LEVEL)
foreach file [concat $::env(FIG_LEFS) $::env(FIG_DEF)] {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}
puts "figures: $level from $::env(FIG_DEF)"
foreach lef $::env(FIG_LEFS) {
  read_lef $lef
}
read_def $::env(FIG_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

# Count standard cells by threshold and add up areas
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set used_area 0.0
set cells 0
set slvt 0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set used_area [expr {$used_area + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  if {$name eq "ctx_engine"} {
    lappend partitions $inst
  }
  if {[$master isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
if {$cells == 0} {
  stop "no standard cells in $::env(FIG_DEF)"
}

# Judge the SLVT share of standard cells
set share [expr {100.0 * $slvt / $cells}]
puts "FIGURE slvt_share_pct_$level [format %.1f $share]"
puts "figures: $level: $slvt of $cells standard cells are SLVT ([format %.1f $share]%, at most 32%)"
if {$share > 32.0} {
  incr failures
}

# Judge the partition's utilization: cells, taps and macros over the core
if {$level eq "ctx_engine"} {
  set utilization [expr {100.0 * $used_area / $core_area}]
  puts "FIGURE utilization_pct_$level [format %.1f $utilization]"
  puts "figures: $level: utilization [format %.1f $utilization]% (target 53%, within 4 points)"
  if {abs($utilization - 53.0) > 4.0} {
    incr failures
  }
}

# Judge channel and south strip widths of the partition row
if {$level eq "amesbury_sem"} {
  if {[llength $partitions] != 4} {
    stop "found [llength $partitions] of the four partitions"
  }
  set die [$block getDieArea]
  set row [lsort -integer -index 0 [lmap inst $partitions { list [[$inst getBBox] xMin] $inst }]]
  set edge [$die xMin]
  set widest 0.0
  set strip_widest 0.0
  foreach entry $row {
    set box [[lindex $entry 1] getBBox]
    set widest [expr {max($widest, ([$box xMin] - $edge) / $dbu)}]
    set strip_widest [expr {max($strip_widest, ([$box yMin] - [$die yMin]) / $dbu)}]
    set edge [$box xMax]
  }
  set widest [expr {max($widest, ([$die xMax] - $edge) / $dbu)}]
  puts "FIGURE channel_width_um [format %.2f $widest]"
  puts "FIGURE south_strip_um [format %.2f $strip_widest]"
  puts "figures: widest channel [format %.2f $widest] um, south strip [format %.2f $strip_widest] um (each at most 12)"
  if {$widest > 12.0 || $strip_widest > 12.0} {
    incr failures
  }
}

# Verdict
if {$failures} {
  puts "figures: FAIL $level"
  exit 1
}
puts "figures: PASS $level"
