# Power of one level at TT on the workload's activity

proc say {text} {
  puts "power: $text"
}
proc stop {text} {
  puts "power: FAIL $text"
  exit 1
}

# Read the settings, failing on any that is missing
foreach name {POWER_LEVEL POWER_ODB POWER_LIBS POWER_SDC POWER_SPEF POWER_ACTIVITY POWER_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach file [concat $::env(POWER_ODB) $::env(POWER_LIBS) $::env(POWER_SDC) $::env(POWER_SPEF) $::env(POWER_ACTIVITY)] {
  if {![file readable $file] || [file size $file] == 0} {
    stop "missing input $file"
  }
}
set level $::env(POWER_LEVEL)

# Read the typical libraries, the routed layout and its extracted wires
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_db $::env(POWER_ODB)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)
say "$level: $::env(POWER_ODB), wires from $::env(POWER_SPEF)"

# Load the workload's toggle rates and duties, one entry a net as sign-off's gate-level run of the workload
# recorded them (transitions a second, share of time high)
# Only the entries are evaluated, in a safe interpreter, so that the file's own code never runs here.
set recorded [interp create -safe]
$recorded eval {namespace eval ::so {}}
set handle [open $::env(POWER_ACTIVITY)]
set entries 0
while {[gets $handle line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} {
    $recorded eval $line
    incr entries
  }
}
close $handle
array set activity [$recorded eval {array get ::so::activity}]
interp delete $recorded
if {$entries == 0 || [array size activity] != $entries} {
  stop "no activity entries read from $::env(POWER_ACTIVITY)"
}
say "$level: $entries activity entries from $::env(POWER_ACTIVITY)"

# Annotate every leaf pin and input port that the workload saw
# The entries name a pin by its instance path with dots, as the netlist's escaped names read.
set_cmd_units -time ns
proc entry_name {object} {
  return [string map {\\ {} / .} [get_full_name $object]]
}
proc annotate {kind object} {
  global activity
  set name [entry_name $object]
  if {![info exists activity($name)]} {
    return 0
  }
  lassign $activity($name) per_second duty
  set_power_activity $kind $object -density [expr {$per_second * 1e-9}] -duty $duty
  return 1
}
set pins 0
set annotated 0
set checked 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] eq "internal" || [get_nets -quiet -of_objects $pin] eq ""} {
    continue
  }
  incr pins
  if {[annotate -pins $pin]} {
    incr annotated
    if {!$checked} {
      lassign [get_property $pin activity] read_back
      lassign $activity([entry_name $pin]) per_second
      if {abs($read_back - $per_second) > 1e-3 * max(1.0, $per_second)} {
        stop "activity of [get_full_name $pin] reads back as $read_back, not $per_second a second"
      }
      set checked 1
    }
  }
}
set clock_ports [lmap clock [all_clocks] {get_property $clock name}]
foreach port [all_inputs] {
  if {[get_property $port name] ni $clock_ports} {
    annotate -input_ports $port
  }
}
set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
say "$level: $annotated of $pins connected pins annotated ([format %.1f $share]%)"
if {$share < 95.0} {
  stop "$level: only [format %.1f $share]% of the pins have the workload's activity"
}

# Report the power by group, as JSON beside the report
set groups [file rootname $::env(POWER_REPORT)].json
report_power -format json -digits 6 > $groups
set report [open $::env(POWER_REPORT) w]
puts $report "level $level"
puts $report "activity $::env(POWER_ACTIVITY) $annotated $pins"
puts $report "groups $groups"

# Leakage and instance count by threshold voltage
# Taps, fill and decaps carry a threshold in their names but no logic, so they are counted apart.
set scene [sta::cmd_scene]
set macros {}
set counts {}
set leakages {}
foreach class {LVT RVT SLVT physical macro} {
  dict set counts $class 0
  dict set leakages $class 0.0
}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    set class physical
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor]} {
    set class [dict get {L LVT R RVT SL SLVT} $flavor]
  } else {
    set class macro
    dict incr macros $master
  }
  dict incr counts $class
  lassign [sta::instance_power $inst $scene] internal switching leakage
  dict set leakages $class [expr {[dict get $leakages $class] + $leakage}]
}
foreach class {LVT RVT SLVT physical macro} {
  puts $report "vt $class [dict get $counts $class] [dict get $leakages $class]"
}
dict for {master count} $macros {
  puts $report "macro $master $count"
}

# Registers behind a clock gate: trace each register's clock pin back through buffers and inverters
proc driver_of {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  return ""
}
proc gated {net} {
  global behind
  set name [get_full_name $net]
  if {[info exists behind($name)]} {
    return $behind($name)
  }
  set behind($name) 0
  set pin [driver_of $net]
  if {$pin ne ""} {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      set behind($name) 1
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        set behind($name) [gated [get_nets -of_objects $input]]
      }
    }
  }
  return $behind($name)
}
set registers 0
set behind_gates 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  incr registers
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [gated $net]} {
    incr behind_gates
  }
}
if {$registers == 0} {
  stop "$level: no register found"
}
puts $report "registers $registers $behind_gates"
close $report
say "$level: $registers registers, $behind_gates behind clock gates; wrote $::env(POWER_REPORT)"
