# Worst paths by class for the speed grade tables

proc grade_say {text} {
  puts "grade: $text"
}
proc grade_stop {text} {
  puts "grade: FAIL $text"
  exit 1
}

# Registers and macros by full name, listed once a session
proc grade_instances {kind} {
  global grade_cache
  if {![info exists grade_cache($kind)]} {
    set registers {}
    set macros {}
    foreach instance [get_cells -hierarchical *] {
      if {[get_property $instance is_hierarchical]} {
        continue
      }
      if {[get_property $instance is_macro] || [get_property $instance is_memory]} {
        lappend macros [get_full_name $instance] $instance
      } elseif {[get_property $instance is_sequential] && ![get_property $instance is_clock_gate]} {
        lappend registers [get_full_name $instance] $instance
      }
    }
    set grade_cache(regs) $registers
    set grade_cache(macros) $macros
  }
  return $grade_cache($kind)
}

# Objects of one selector: regs:RE, si:RE (the registers' scan inputs), macros:RE, ports:GLOBS, pins:GLOBS or clock:NAME
proc grade_select {selector} {
  if {![regexp {^([a-z]+):(.*)$} $selector -> kind pattern]} {
    grade_stop "selector $selector"
  }
  switch $kind {
    regs - macros {
      set found {}
      foreach {name instance} [grade_instances $kind] {
        if {[regexp "^(?:$pattern)\$" $name]} {
          lappend found $instance
        }
      }
    }
    si {
      set found {}
      foreach {name instance} [grade_instances regs] {
        if {[regexp "^(?:$pattern)\$" $name]} {
          foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
            if {[get_property $pin name] eq "SI"} {
              lappend found $pin
            }
          }
        }
      }
    }
    ports { set found [get_ports -quiet $pattern] }
    pins { set found [get_pins -quiet $pattern] }
    clock { set found [get_clocks -quiet $pattern] }
    default { grade_stop "selector kind $kind" }
  }
  if {![llength $found]} {
    grade_stop "nothing matches $selector"
  }
  return $found
}

# Read the classes of one level and mode, with the partition prefix and placements filled in
proc grade_classes {file level mode prefix} {
  set classes {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign [split $line "\t"] levels modes key label from through to
    if {$level ni [split $levels ,] || $mode ni [split $modes ,]} {
      continue
    }
    set placements [expr {[string match "*{N}*" $line] ? {0 1 2 3} : {""}}]
    foreach placement $placements {
      set map [list "{P}" $prefix "{N}" $placement]
      lappend classes [list [string map $map $key] $label \
        [string map $map $from] [string map $map $through] [string map $map $to]]
    }
  }
  close $handle
  if {![llength $classes]} {
    grade_stop "no class for $level $mode in $file"
  }
  return $classes
}

# Write the worst path of each class, side max (setup) or min (hold), into DIR/class_KEY.json
proc grade_write_classes {dir classes side} {
  set written 0
  foreach class $classes {
    lassign $class key label from through to
    set arguments {}
    foreach {option selector} [list -from $from -through $through -to $to] {
      if {$selector eq "-"} {
        continue
      }
      lappend arguments $option [grade_select $selector]
    }
    report_checks -path_delay $side {*}$arguments -group_path_count 1 -endpoint_path_count 1 \
      -fields {fanout} -format json > $dir/class_$key.json
    incr written
  }
  return $written
}

# Write the worst path to each of the COUNT worst endpoints into DIR/worst.json
proc grade_write_worst {dir side count} {
  report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 -fields {fanout} -format json > $dir/worst.json
}

# Write the slack summary of the session
proc grade_write_summary {file} {
  set handle [open $file w]
  puts $handle "period [get_property [get_clocks clk_core] period]"
  puts $handle "setup_worst [worst_slack -max]"
  puts $handle "setup_tns [total_negative_slack -max]"
  puts $handle "setup_failing [sta::endpoint_violation_count max]"
  puts $handle "hold_worst [worst_slack -min]"
  puts $handle "hold_tns [total_negative_slack -min]"
  puts $handle "hold_failing [sta::endpoint_violation_count min]"

  # The constraints' mean clock arrivals, which the port delays count from
  foreach name {late early core_late core_early apb_late apb_early} {
    if {[info exists ::$name]} {
      puts $handle "mean_$name [set ::$name]"
    }
  }
  close $handle
}

# Write every routed net's length in microns, from the layout database
proc grade_write_lengths {file} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set handle [open $file w]
  set written 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
      continue
    }
    puts $handle "[$net getName]\t[format %.2f [expr {double([$wire getLength]) / $units}]]"
    incr written
  }
  close $handle
  return $written
}

# Walk a clock's tree from its port: write the tree's cells and every sink's early and late arrival
proc grade_write_clock_tree {file clock} {
  set handle [open $file w]
  set nets [get_nets -of_objects [get_ports $clock]]
  set seen {}
  set cells 0
  set sinks 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set instance [get_cells -of_objects $pin]
        set name [get_full_name $instance]
        if {[dict exists $seen $name]} {
          continue
        }
        set master [get_property $instance ref_name]
        set gate [get_property $instance is_clock_gate]
        set macro [expr {[get_property $instance is_macro] || [get_property $instance is_memory]}]
        if {!$gate && ($macro || [get_property $pin is_register_clock])} {
          set early [get_property $pin arrival_min_rise]
          set late [get_property $pin arrival_max_rise]
          set kind [expr {$macro ? "macro" : "register"}]
          puts $handle [join [list sink $kind $master [get_full_name $pin] $early $late] \t]
          incr sinks
          continue
        }
        dict set seen $name 1
        if {$gate || [get_property $instance is_buffer] || [get_property $instance is_inverter]} {
          set kind [expr {$gate ? "gate" : ([get_property $instance is_buffer] ? "buffer" : "inverter")}]
          puts $handle [join [list cell $kind $master $name] \t]
          incr cells
          foreach output [get_pins -of_objects $instance -filter "direction == output"] {
            lappend next [get_nets -of_objects $output]
          }
        } else {
          puts $handle [join [list other - $master [get_full_name $pin]] \t]
        }
      }
    }
    set nets $next
  }
  close $handle
  return [list $cells $sinks]
}
