# Bus structure and flat slack

proc say {text} {
  puts "busplan: $text"
}
proc stop {text} {
  puts "busplan: FAIL $text"
  exit 1
}

# Read the settings, failing on any that is missing
foreach name {BUS_CORNER BUS_TOP_NETLIST BUS_CTX_NETLIST BUS_SDC BUS_TOP_SPEF BUS_CTX_SPEF BUS_KIT BUS_LIST BUS_OUT BUS_NETS BUS_STATIONS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(BUS_CORNER)
set partitions {u_ctx0 u_ctx1 u_ctx2 u_ctx3}
foreach file [list $::env(BUS_TOP_NETLIST) $::env(BUS_CTX_NETLIST) $::env(BUS_SDC) $::env(BUS_TOP_SPEF) \
  $::env(BUS_CTX_SPEF) $::env(BUS_LIST)] {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}
source $::env(BUS_LIST)
say "$corner: [llength $buses] buses"

# Read the corner's cell libraries and the memories' typical views
set library_dir $::env(BUS_KIT)/lib/NLDM
switch $corner {
  slow { set tag SS }
  fast { set tag FF }
  default { stop "unknown corner $corner" }
}
foreach threshold {L R SL} {
  set files [list $library_dir/asap7sc7p5t_SEQ_${threshold}VT_${tag}_nldm_220123.lib \
    $library_dir/asap7sc7p5t_INVBUF_${threshold}VT_${tag}_nldm_220122.lib.gz]
  foreach group {AO OA SIMPLE} {
    lappend files $library_dir/asap7sc7p5t_${group}_${threshold}VT_${tag}_nldm_211120.lib.gz
  }
  foreach memory {fakeram_256x128 fakeram7_2048x39 fakeram_256x64} {
    lappend files $library_dir/$memory.lib
  }
  foreach file $files {
    if {![file readable $file]} {
      stop "missing library $file"
    }
    read_liberty $file
  }
}

# Link the partition netlist under the top
read_verilog $::env(BUS_CTX_NETLIST)
read_verilog $::env(BUS_TOP_NETLIST)
if {![link_design -hier amesbury_sem]} {
  stop "link failed"
}
if {[llength [get_cells $partitions]] != 4} {
  stop "the four partitions are not all in the top netlist"
}

# Read parasitics around the constraints, so the constraints' loads are timed with them
proc read_parasitics {} {
  global partitions
  read_spef $::env(BUS_TOP_SPEF)
  foreach partition $partitions {
    read_spef -path $partition $::env(BUS_CTX_SPEF)
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(BUS_SDC)
set_propagated_clock [all_clocks]
read_parasitics
say "$corner: routed netlists of both levels with extracted parasitics, [get_property [get_clocks clk_core] period] ps clk_core"

# Index the top ports and the registers
foreach port [get_ports *] {
  set port_direction([get_full_name $port]) [get_property $port direction]
}
set register_names {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {![string match ICG* [get_property $cell ref_name]]} {
    set is_register($name) 1
    lappend register_names $name
  }
}
say "$corner: [array size port_direction] top ports, [llength $register_names] registers"

# Name helpers: owner of a pin, and whether an object is a top port
proc owner {name} {
  if {[info exists ::port_direction($name)]} {
    return $name
  }
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}
proc is_port {name} {
  return [info exists ::port_direction($name)]
}

# Output pins of register cells, by name
proc output_pins {cells} {
  set pins {}
  foreach cell $cells {
    if {[is_port $cell]} {
      lappend pins $cell
      continue
    }
    foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == output"] {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

# Turn pin and port names into objects for the walks
proc objects {names} {
  set result {}
  foreach name $names {
    if {[is_port $name]} {
      lappend result [get_ports $name]
    } else {
      lappend result [get_pins $name]
    }
  }
  return $result
}

# Keep the endpoints that load data: no clock, clock gate or scan pins
proc data_endpoints {objects scan} {
  set kept {}
  foreach object $objects {
    set name [get_full_name $object]
    if {[is_port $name]} {
      if {$::port_direction($name) eq "output"} {
        lappend kept $name
      }
      continue
    }
    set pin [lindex [split $name /] end]
    if {$pin in {CLK clk GCLK ENA}} {
      continue
    }
    if {!$scan && $pin in {SI SE}} {
      continue
    }
    if {![info exists ::is_register([owner $name])] && ![get_property [get_cells [owner $name]] is_macro]} {
      continue
    }
    lappend kept $name
  }
  return $kept
}

# Resolve one end of a flow into start pins (from) or end pins (to)
proc resolve {ends side scan} {
  set names {}
  set patterns {}
  set bits 0
  foreach end $ends {
    lassign [split $end :] kind pattern
    switch $kind {
      port {
        set wanted [expr {$side eq "from" ? "input" : "output"}]
        foreach port [get_ports -quiet $pattern] {
          if {[get_property $port direction] eq $wanted} {
            lappend names [get_full_name $port]
            incr bits
          }
        }
      }
      pin {
        set wanted [expr {$side eq "from" ? "output" : "input"}]
        foreach pin [get_pins -quiet $pattern] {
          if {[get_property $pin direction] ne $wanted} {
            continue
          }
          incr bits
          if {$side eq "from"} {
            foreach start [get_fanin -to $pin -startpoints_only -flat] {
              set name [get_full_name $start]
              lappend names [expr {[is_port $name] ? $name : [owner $name]}]
            }
          } else {
            lappend names {*}[data_endpoints [get_fanout -from $pin -endpoints_only -flat] $scan]
          }
        }
      }
      reg {
        lappend patterns $pattern
        if {$side eq "from"} {
          foreach name $::register_names {
            if {[string match $pattern $name]} {
              lappend names $name
            }
          }
        }
      }
      default {
        stop "unknown end $end"
      }
    }
  }
  return [list [lsort -unique $names] $patterns $bits]
}

# Whether an endpoint pin belongs to the sink of a flow
proc is_sink {name sink_pins sink_patterns} {
  if {[dict exists $sink_pins $name]} {
    return 1
  }
  set cell [owner $name]
  foreach pattern $sink_patterns {
    if {[string match $pattern $cell]} {
      return 1
    }
  }
  return 0
}

# Station label of a register: its unit, or its own name without bit and suffix
proc station_label {name} {
  set name [regsub {\$.*$} $name ""]
  set name [regsub {\[[0-9]+\]$} $name ""]
  set name [regsub {\[[0-9]+\]$} $name ""]
  set dot [string last . $name]
  set slash [string last / $name]
  if {$dot > $slash} {
    return [string range $name 0 [expr {$dot - 1}]]
  }
  return $name
}

# Ends as top pin groups and units
proc end_names {names} {
  set ports [dict create]
  set units [dict create]
  foreach name $names {
    if {[is_port $name]} {
      set port [regsub {\[[0-9]+\]$} $name ""]
      dict lappend ports [regsub {_[a-z]+$} $port ""] $port
    } else {
      dict set units [lindex [split [station_label $name] ./] 0] 1
    }
  }
  set text {}
  dict for {stem group} $ports {
    set group [lsort -unique $group]
    lappend text [expr {[llength $group] > 1 ? "${stem}_*" : [lindex $group 0]}]
  }
  return [concat [lsort $text] [lsort [dict keys $units]]]
}

# Slack of a pin or port, worst of rise and fall, in ps
proc pin_slack {object kind} {
  set value [get_property $object slack_$kind]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

set max_levels 6
set csv [open $::env(BUS_OUT) w]
puts $csv "bus,width,from,to,stations,latency,repeaters,buffers,inverters,logic,setup_ps,hold_ps,setup_pin,hold_pin"
set nets_file [open $::env(BUS_NETS) w]
set stations_file [open $::env(BUS_STATIONS) w]

foreach entry $buses {
  lassign $entry bus flows options
  set scan [expr {"scan" in $options}]
  set width 0
  set latency ""
  set station_text ""
  set hop_pins {}
  set from_text {}
  set to_text {}

  foreach {direction from to} $flows {
    # Resolve the ends
    lassign [resolve $from from $scan] sources source_patterns from_bits
    lassign [resolve $to to $scan] sink_names sink_patterns to_bits
    if {![llength $sources]} {
      stop "$bus $direction: no start found for $from"
    }
    set sink_pins [dict create]
    foreach name $sink_names {
      dict set sink_pins $name 1
    }

    # Walk forward register by register until a sink is reached
    array unset level
    array unset reached
    foreach source $sources {
      set level($source) 0
    }
    set frontier $sources
    set sink_level ""
    set sink_hits {}
    for {set step 1} {$step <= $max_levels && [llength $frontier]} {incr step} {
      set next {}
      foreach name [data_endpoints [get_fanout -from [objects [output_pins $frontier]] -endpoints_only -flat] $scan] {
        if {[is_sink $name $sink_pins $sink_patterns]} {
          lappend sink_hits $name
          continue
        }
        set cell [owner $name]
        if {[is_port $cell]} {
          continue
        }
        if {[info exists level($cell)]} {
          if {$level($cell) == $step} {
            lappend reached($cell) $name
          }
          continue
        }
        set level($cell) $step
        lappend reached($cell) $name
        lappend next $cell
      }
      if {[llength $sink_hits]} {
        set sink_level $step
        break
      }
      set frontier [lsort -unique $next]
    }
    if {$sink_level eq ""} {
      stop "$bus $direction: no sink of $to within $max_levels register stages"
    }
    set sink_hits [lsort -unique $sink_hits]

    # Walk back through the registers one stage short at each step, to keep only the shortest paths
    set stage_ends($sink_level) $sink_hits
    set stations_by_level {}
    for {set step [expr {$sink_level - 1}]} {$step >= 0} {incr step -1} {
      set cells {}
      foreach start [get_fanin -to [objects $stage_ends([expr {$step + 1}])] -startpoints_only -flat] {
        set name [get_full_name $start]
        set cell [expr {[is_port $name] ? $name : [owner $name]}]
        if {[info exists level($cell)] && $level($cell) == $step} {
          lappend cells $cell
        }
      }
      set cells [lsort -unique $cells]
      if {![llength $cells]} {
        stop "$bus $direction: no register of stage $step leads to stage [expr {$step + 1}]"
      }
      set stage_cells($step) $cells
      if {$step > 0} {
        set ends {}
        foreach cell $cells {
          lappend ends {*}$reached($cell)
        }
        set stage_ends($step) [lsort -unique $ends]
        set labels [dict create]
        foreach cell $cells {
          dict incr labels [station_label $cell]
          if {$direction eq "forward"} {
            puts $stations_file "$bus\t$step\t[station_label $cell]\t$cell"
          }
        }
        set text {}
        foreach label [lsort [dict keys $labels]] {
          lappend text "$label ([dict get $labels $label])"
        }
        set stations_by_level [linsert $stations_by_level 0 [join $text " + "]]
      }
    }

    # Count the bits at a pin end, else the registers that start the flow
    if {$from_bits} {
      incr width $from_bits
    } elseif {$to_bits} {
      incr width $to_bits
    } else {
      incr width [llength $stage_cells(0)]
    }

    # Name the ends of the data by pin group and unit
    if {$direction eq "forward"} {
      set from_text [end_names $stage_cells(0)]
      set to_text [end_names [lmap name $sink_hits {expr {[is_port $name] ? $name : [owner $name]}}]]
    }

    # Gather the pins of each stage to stage hop
    for {set step 1} {$step <= $sink_level} {incr step} {
      set starts [objects [output_pins $stage_cells([expr {$step - 1}])]]
      set forward [dict create]
      foreach pin [get_fanout -from $starts -flat] {
        dict set forward [get_full_name $pin] 1
      }
      foreach pin [get_fanin -to [objects $stage_ends($step)] -flat] {
        set name [get_full_name $pin]
        if {[dict exists $forward $name]} {
          dict set hop_pins $name 1
        }
      }
      foreach pin [output_pins $stage_cells([expr {$step - 1}])] {
        if {![is_port $pin]} {
          dict unset hop_pins $pin
        }
      }
    }

    # Latency of the data: edges from the start to the end, where an end at a top pin adds none
    if {$direction eq "forward"} {
      set latency [expr {[is_port [lindex $sink_hits 0]] ? $sink_level - 1 : $sink_level}]
      set station_text [join $stations_by_level "; "]
    }
  }

  # Top-level nets and cells on the bus
  set nets [dict create]
  set cells [dict create]
  set worst_setup ""
  set worst_hold ""
  set setup_pin ""
  set hold_pin ""
  foreach name [dict keys $hop_pins] {
    set object [lindex [objects [list $name]] 0]
    if {[is_port $name]} {
      dict set nets $name 1
    } elseif {[string first / [owner $name]] < 0} {
      dict set nets [get_full_name [get_nets -of_objects $object]] 1
      if {![info exists is_register([owner $name])]} {
        dict set cells [owner $name] 1
      }
    }
    if {[lindex [split $name /] end] in {CLK clk}} {
      continue
    }
    set setup [pin_slack $object max]
    set hold [pin_slack $object min]
    if {$setup ne "" && ($worst_setup eq "" || $setup < $worst_setup)} {
      set worst_setup $setup
      set setup_pin $name
    }
    if {$hold ne "" && ($worst_hold eq "" || $hold < $worst_hold)} {
      set worst_hold $hold
      set hold_pin $name
    }
  }
  if {$worst_setup eq "" || $worst_hold eq ""} {
    stop "$bus: no timed pin"
  }

  # Sort the top-level cells into repeaters and logic
  set buffers 0
  set inverters 0
  set logic 0
  foreach cell [dict keys $cells] {
    set type [get_property [get_cells $cell] ref_name]
    if {[regexp {^(BUF|HB)} $type]} {
      incr buffers
    } elseif {[regexp {^INV} $type]} {
      incr inverters
    } else {
      incr logic
    }
  }
  foreach net [dict keys $nets] {
    puts $nets_file "$bus\t$net"
  }

  # Write the row
  set from_text [join $from_text " "]
  set to_text [join $to_text " "]
  set row [list $bus $width $from_text $to_text $station_text $latency [expr {$buffers + $inverters}] $buffers $inverters \
    $logic [format %.1f $worst_setup] [format %.1f $worst_hold] $setup_pin $hold_pin]
  puts $csv [join [lmap field $row {string cat \" [string map {\" '} $field] \"}] ,]
  say "$corner: $bus width $width, latency $latency, [dict size $nets] nets, [expr {$buffers + $inverters}] repeaters,\
    setup [format %.1f $worst_setup] ps, hold [format %.1f $worst_hold] ps, stations: $station_text"
}
close $csv
close $nets_file
close $stations_file
say "$corner: wrote $::env(BUS_OUT)"
