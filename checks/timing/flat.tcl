# Flat timing across both levels

proc say {text} {
  puts "flat: $text"
}
proc stop {text} {
  puts "flat: FAIL $text"
  exit 1
}

# Read the settings, failing on any that is missing
foreach name {FLAT_STAGES FLAT_JUDGE FLAT_MODE FLAT_CORNER FLAT_TOP_NETLIST FLAT_CTX_NETLIST FLAT_SDC FLAT_BUDGETS FLAT_PARASITICS FLAT_KIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set judge $::env(FLAT_JUDGE)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set partitions {u_ctx0 u_ctx1 u_ctx2 u_ctx3}
foreach file [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_CTX_NETLIST) $::env(FLAT_SDC) $::env(FLAT_BUDGETS)] {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}

# Choose parasitics: extracted files of both levels, or none on placed netlists
set parasitics $::env(FLAT_PARASITICS)
if {$parasitics eq "none"} {
  say "$mode $corner: no parasitics and ideal clocks, since both levels are not routed yet ($::env(FLAT_STAGES))"
} else {
  lassign $parasitics top_spef ctx_spef
  foreach file [list $top_spef $ctx_spef] {
    if {![file readable $file]} {
      stop "missing input $file"
    }
  }
  say "$mode $corner: routed netlists with extracted parasitics"
}

# Read the corner's cell libraries
set library_dir $::env(FLAT_KIT)/lib/NLDM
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
  foreach file $files {
    if {![file readable $file]} {
      stop "missing library $file"
    }
    read_liberty $file
  }
}

# Read the memories, which have a typical view only
foreach memory {fakeram_256x128 fakeram7_2048x39 fakeram_256x64} {
  read_liberty $library_dir/$memory.lib
}

# Link the partition netlist under the top
read_verilog $::env(FLAT_CTX_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design -hier amesbury_sem]} {
  stop "link failed"
}
set instances [get_cells $partitions]
if {[llength $instances] != 4} {
  stop "found [llength $instances] of the four partitions"
}

# Read parasitics around the constraints, so the constraints' loads are timed with them
proc read_parasitics {} {
  global parasitics partitions top_spef ctx_spef
  if {$parasitics eq "none"} {
    return
  }
  read_spef $top_spef
  foreach partition $partitions {
    read_spef -path $partition $ctx_spef
  }
}
read_parasitics
if {$parasitics ne "none"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$parasitics ne "none"} {
  set_propagated_clock [all_clocks]
  read_parasitics
}

# Report worst setup and hold
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_ns [format %.3f [expr {$setup / 1000.0}]]
set hold_ns [format %.3f [expr {$hold / 1000.0}]]
puts "FIGURE flat_setup_slack_ns_${mode}_${corner} $setup_ns"
puts "FIGURE flat_hold_slack_ns_${mode}_${corner} $hold_ns"
say "$mode $corner: worst setup slack $setup_ns ns, worst hold slack $hold_ns ns"

# Worst paths by class for the speed grade tables
if {$judge eq "grade"} {
  source [file join [file dirname [info script]] grade_paths.tcl]
  foreach name {GRADE_CLASSES GRADE_OUT GRADE_SIDE GRADE_COUNT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      stop "$name is not set"
    }
  }
  file mkdir $::env(GRADE_OUT)
  grade_write_summary $::env(GRADE_OUT)/summary.txt
  grade_write_worst $::env(GRADE_OUT) $::env(GRADE_SIDE) $::env(GRADE_COUNT)
  set classes [grade_classes $::env(GRADE_CLASSES) flat $mode {u_ctx[0-3]/}]
  say "$mode $corner: [grade_write_classes $::env(GRADE_OUT) $classes $::env(GRADE_SIDE)] classes written to $::env(GRADE_OUT)"
  exit 0
}

# Judge slack, or go on to the partition budgets of the functional mode
if {$judge eq "slack"} {
  if {$setup < 0 || $hold < 0} {
    report_checks -path_delay min_max -group_path_count 3 -format end
    say "FAIL $mode $corner: negative slack"
    exit 1
  }
  say "PASS $mode $corner"
  exit 0
}
# Early slack at every partition endpoint, for comparing the partition alone with flat timing
if {$judge eq "endpoints"} {
  source [file join [file dirname [info script]] endpoint_slack.tcl]
  set file [file rootname $::env(FLAT_LOG)].csv
  set count [write_endpoint_slack $file $partitions]
  if {!$count} {
    stop "no partition endpoint timed"
  }
  say "$mode $corner: $count partition endpoints written to $file"
  exit 0
}
if {$mode ne "func"} {
  stop "budgets are judged in the functional mode, not $mode"
}
set failures 0

# Read the budget rules in their order
set rules {}
set handle [open $::env(FLAT_BUDGETS)]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] ne ""} {
    lappend rules [lindex $line 0]
  }
}
close $handle
set clock [get_clocks clk_core]
set period [get_property $clock period]
set setup_margin 36.0
set hold_margin 8.0

# Find the first rule that names a port
proc budget {direction port} {
  global rules period
  foreach rule $rules {
    lassign $rule kind names unit low high
    if {$kind ne $direction} {
      continue
    }
    foreach name $names {
      if {[string match $name $port]} {
        if {$unit eq "pct"} {
          return [list [expr {$low * $period / 100.0}] [expr {$high * $period / 100.0}]]
        }
        return [list [expr {$low * 1000.0}] [expr {$high * 1000.0}]]
      }
    }
  }
  return ""
}

# Take a pin's worst time of a kind, rise or fall
proc worst {pin property pick} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e20} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::$pick {*}$values]
}

# Mean clock arrival at each partition's registers, midway between early and late
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set partition [lindex [split [get_full_name $pin] /] 0]
  if {$partition ni $partitions} {
    continue
  }
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    dict lappend arrivals $partition [expr {($early + $late) / 2.0}]
  }
}
proc mean_arrival {partition} {
  global arrivals
  if {![dict exists $arrivals $partition]} {
    return ""
  }
  set values [dict get $arrivals $partition]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Give the parts of each port class's worst path, for deriving the budgets
if {$judge eq "parts"} {
  source [file join [file dirname [info script]] port_parts.tcl]
  exit 0
}

# Judge each port of each placement
# The earliest arrival of each input class against the partition's mean, for deriving the windows' minimums
set earliest {}
proc port_group {port} {
  return [regsub {(_t?data|_tkeep|_tlast|_tuser|_tvalid|_valid)(\[.*)?$} $port ""]
}
set misses 0
set untimed {}
set worst_use -1e30
foreach partition $partitions {
  set mean [mean_arrival $partition]
  if {$mean eq ""} {
    stop "no clock arrival at the registers of $partition"
  }
  set partition_worst -1e30
  foreach pin [get_pins $partition/*] {
    set port [get_property $pin lib_pin_name]
    if {$port eq "" } {
      set port [lindex [split [get_full_name $pin] /] end]
    }
    if {[string match clk_* $port] || $port eq "scan_en"} {
      continue
    }
    set direction [get_property $pin direction]
    set window [budget $direction $port]
    if {$window eq ""} {
      stop "no budget for $direction $port"
    }
    lassign $window least most
    if {$direction eq "input"} {
      set late [worst $pin arrival_max max]
      set early [worst $pin arrival_min min]
      if {$late eq "" || $early eq ""} {
        lappend untimed $partition/$port
        continue
      }
      set used [expr {$late - $mean}]
      set spare [expr {$early - $mean - $least}]
      set group [port_group $port]
      if {![dict exists $earliest $group] || $early - $mean < [dict get $earliest $group]} {
        dict set earliest $group [expr {$early - $mean}]
      }
    } else {
      set late [worst $pin arrival_max max]
      set slack [worst $pin slack_max min]
      set early [worst $pin arrival_min min]
      set hold_slack [worst $pin slack_min min]
      if {$late eq "" || $slack eq "" || $early eq "" || $hold_slack eq ""} {
        lappend untimed $partition/$port
        continue
      }
      set required [expr {$late + $slack}]
      set used [expr {$period + $mean - $setup_margin - $required}]
      set hold_required [expr {$early - $hold_slack}]
      set spare [expr {$mean + $hold_margin - $hold_required - $least}]
    }
    set use_pct [expr {100.0 * $used / $most}]
    set partition_worst [expr {max($partition_worst, $use_pct)}]
    if {$used > $most || $spare < 0} {
      incr misses
      if {$misses <= 20} {
        say "miss: $partition $direction $port: [format %.1f $used] ps of [format %.0f $most], early spare [format %.1f $spare] ps"
      }
    }
  }
  set worst_use [expr {max($worst_use, $partition_worst)}]
  say "$partition: mean register clock arrival [format %.1f $mean] ps, worst port uses [format %.1f $partition_worst]% of its budget"
}
dict for {group value} $earliest {
  say "earliest input $group: [format %.1f $value] ps from the partition's mean clock arrival, worst of the placements"
}
puts "FIGURE flat_budget_misses_${corner} $misses"

# Clock arrival at one register, midway between early and late, and late
proc clock_arrival {instance} {
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      with_output_to_variable text {report_arrival -digits 3 $pin}
      if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [list [expr {($early + $late) / 2.0}] $late]
      }
    }
  }
  return ""
}

# Measure skew and insertion at the port registers of both levels
set skew_worst 0.0
set insertion_worst 0.0
foreach partition $partitions {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $partition/*] {
    if {![regexp {/(clk_core|rst_core_n|scan_[a-z]+)(\[|$)} [get_full_name $pin]]} {
      lappend [expr {[get_property $pin direction] eq "input" ? "inputs" : "outputs"}] $pin
    }
  }
  set registers [concat \
    [get_fanin -to $inputs -startpoints_only -flat -only_cells] \
    [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
    [get_fanin -to $outputs -startpoints_only -flat -only_cells] \
    [get_fanout -from $outputs -endpoints_only -flat -only_cells]]
  set middles {}
  set lates {}
  set counted 0
  foreach instance [lsort -unique $registers] {
    if {[get_full_name $instance] eq "" || ![get_property [get_lib_cells -of_objects $instance] is_sequential] || [get_property $instance is_macro]} {
      continue
    }
    set arrival [clock_arrival $instance]
    if {$arrival eq ""} {
      continue
    }
    lappend middles [lindex $arrival 0]
    lappend lates [lindex $arrival 1]
    incr counted
  }
  if {$counted == 0} {
    stop "no port register of $partition has a clock arrival"
  }
  set skew [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
  set insertion [tcl::mathfunc::max {*}$lates]
  set skew_worst [expr {max($skew_worst, $skew)}]
  set insertion_worst [expr {max($insertion_worst, $insertion)}]
  say "$partition: $counted port registers of both levels, skew [format %.1f $skew] ps, insertion [format %.1f $insertion] ps"
}
puts "FIGURE flat_port_clock_skew_ps_${corner} [format %.1f $skew_worst]"
puts "FIGURE flat_port_clock_insertion_ps_${corner} [format %.1f $insertion_worst]"
puts "FIGURE flat_budget_worst_use_pct_${corner} [format %.1f $worst_use]"
if {[llength $untimed]} {
  say "untimed partition ports: [llength $untimed] ([lrange $untimed 0 5])"
  incr failures
}
if {$misses} {
  incr failures
}

# Verdict
if {$failures} {
  say "FAIL $mode $corner: $misses budget misses, [llength $untimed] untimed ports"
  exit 1
}
say "PASS $mode $corner"
