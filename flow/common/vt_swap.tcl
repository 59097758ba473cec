# Leakage recovery by threshold swap on a routed database

proc say {text} {
  puts "vt_swap: $text"
}

# Check the settings and inputs
foreach name {VT_PHASE VT_MARGIN VT_LIBS VT_ODB VT_SPEF VT_SDC VT_SWAPS VT_OUT_ODB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    say "FAIL $name is not set"
    exit 1
  }
}
set inputs [concat $::env(VT_LIBS) $::env(VT_ODB) $::env(VT_SPEF) $::env(VT_SDC)]
if {$::env(VT_PHASE) eq "hold"} {
  lappend inputs $::env(VT_SWAPS)
}
foreach file $inputs {
  if {![file readable $file]} {
    say "FAIL missing input $file"
    exit 1
  }
}
set phase $::env(VT_PHASE)
set margin $::env(VT_MARGIN)
set started [clock milliseconds]
say "$phase phase on $::env(VT_ODB), margin $margin ps"

# Read one corner's libraries and the routed layout with its extracted wires
# The wires are read before and after the constraints, so that the port budgets follow the wired tree.
foreach library $::env(VT_LIBS) {
  read_liberty $library
}
read_db $::env(VT_ODB)
read_spef $::env(VT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VT_SPEF)

# Split a master into its stem and threshold flavor (SL, L or R)
proc flavor_of {master} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavor]} {
    return [list $stem $flavor]
  }
  return {}
}

# Worst slack through a cell, on its outputs
proc cell_slack {inst side} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc swap {inst master} {
  if {[catch {replace_cell $inst $master} message]} {
    say "kept [get_full_name $inst]: $message"
    return 0
  }
  return 1
}
proc design_slack {side} {
  return [worst_slack -[dict get {max max min min} $side]]
}

if {$phase eq "setup"} {

  # Collect data cells below the highest threshold; the clock network keeps its cells, so that the tree's
  # insertion and skew, which both levels balance against each other, stay as built
  set original [dict create]
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    set parts [flavor_of $master]
    if {$parts eq "" || [lindex $parts 1] eq "R"} {
      continue
    }
    set clocked 0
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin is_clock]} {
        set clocked 1
        break
      }
    }
    if {!$clocked && [get_lib_cells -quiet */[lindex $parts 0]R] ne ""} {
      dict set original [get_full_name $inst] $master
    }
  }
  set before [design_slack max]
  set floor [expr {min($before, $margin)}]
  say "[dict size $original] data cells below RVT; worst setup slack [format %.1f $before] ps"

  # Swap to RVT in rounds, the cells with most slack first, and take back each swap whose cell ends below
  # the margin; an SLVT cell taken back goes to LVT first
  set swapped [dict create]
  set settled [dict create]
  foreach guard {80 40 20 0} {
    set round {}
    dict for {name master} $original {
      if {[dict exists $swapped $name] || [dict exists $settled $name]} {
        continue
      }
      set inst [get_cells $name]
      if {[cell_slack $inst max] < $margin + $guard} {
        continue
      }
      lassign [flavor_of $master] stem
      if {[swap $inst ${stem}R]} {
        dict set swapped $name ${stem}R
        lappend round $name
      }
    }
    set taken_back 0
    for {set pass 0} {$pass < 3} {incr pass} {
      set late [lmap name $round {
        expr {[dict exists $swapped $name] && [cell_slack [get_cells $name] max] < $margin ? $name : [continue]}
      }]
      foreach name $late {
        set master [dict get $original $name]
        lassign [flavor_of $master] stem flavor
        dict set settled $name 1
        if {$flavor eq "SL" && [dict get $swapped $name] eq "${stem}R" && [swap [get_cells $name] ${stem}L]} {
          dict set swapped $name ${stem}L
        } else {
          swap [get_cells $name] $master
          dict unset swapped $name
          incr taken_back
        }
      }
    }
    say "guard $guard ps: [llength $round] swapped, $taken_back taken back, [dict size $swapped] held, worst setup slack [format %.1f [design_slack max]] ps"
  }

  # Take back the swaps on the worst path until the design is no worse than before or the margin
  # A swapped cell loads its driver differently, so a path through no swapped cell can still slow down.
  for {set pass 0} {$pass < 20 && [design_slack max] < $floor} {incr pass} {
    set reverted 0
    foreach point [get_property [find_timing_paths -path_delay max -group_path_count 1] points] {
      set pin [get_property $point pin]
      if {[catch {get_full_name [get_cells -of_objects $pin]} name] || ![dict exists $swapped $name]} {
        continue
      }
      swap [get_cells $name] [dict get $original $name]
      dict unset swapped $name
      incr reverted
    }
    if {!$reverted} {
      break
    }
  }
  set after [design_slack max]
  say "setup: [dict size $swapped] cells swapped, worst setup slack [format %.1f $before] -> [format %.1f $after] ps"
  if {$after < $floor - 0.05} {
    say "FAIL worst setup slack [format %.1f $after] ps below [format %.1f $floor] ps"
    exit 1
  }

  # Write the swaps for the hold phase
  set handle [open $::env(VT_SWAPS) w]
  dict for {name target} $swapped {
    puts $handle [list $name [dict get $original $name] $target]
  }
  close $handle
  puts "FIGURE vt_swap_setup_slack_ps_before [format %.1f $before]"
  puts "FIGURE vt_swap_setup_slack_ps_after [format %.1f $after]"

} else {

  # Apply the swaps at the fast corner, and take back each one that leaves a cell's hold slack below both
  # the margin and what it had
  set handle [open $::env(VT_SWAPS)]
  set swaps {}
  while {[gets $handle line] >= 0} {
    if {[llength $line] == 3} {
      lappend swaps $line
    }
  }
  close $handle
  set before [design_slack min]
  set floor [expr {min($before, $margin)}]
  set early [dict create]
  foreach entry $swaps {
    lassign $entry name master target
    dict set early $name [cell_slack [get_cells $name] min]
  }
  set applied 0
  foreach entry $swaps {
    lassign $entry name master target
    incr applied [swap [get_cells $name] $target]
  }
  set taken_back 0
  foreach entry $swaps {
    lassign $entry name master target
    set inst [get_cells $name]
    if {[cell_slack $inst min] < min([dict get $early $name], $margin)} {
      swap $inst $master
      incr taken_back
    }
  }
  set after [design_slack min]
  say "hold: $applied swaps applied, $taken_back taken back, worst hold slack [format %.1f $before] -> [format %.1f $after] ps"
  if {$after < $floor - 0.05} {
    say "FAIL worst hold slack [format %.1f $after] ps below [format %.1f $floor] ps"
    exit 1
  }
  puts "FIGURE vt_swap_hold_slack_ps_before [format %.1f $before]"
  puts "FIGURE vt_swap_hold_slack_ps_after [format %.1f $after]"
  puts "FIGURE vt_swap_cells [expr {$applied - $taken_back}]"

  # Write the swapped layout; the wires are those of the routed database
  write_db $::env(VT_OUT_ODB)
  say "wrote $::env(VT_OUT_ODB)"
}
say "$phase phase took [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s"
