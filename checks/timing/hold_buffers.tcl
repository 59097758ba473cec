# Hold buffers of a level by path class: the top (HOLD_LEVEL amesbury_sem, the default) or the partition
# (HOLD_LEVEL ctx_engine), whose classes follow its ports by channel

proc say {text} {
  puts "hold_buffers: $text"
}
proc stop {text} {
  puts "hold_buffers: FAIL $text"
  exit 1
}

# Read the settings, failing on any that is missing
set level [expr {[info exists ::env(HOLD_LEVEL)] && $::env(HOLD_LEVEL) ne "" ? $::env(HOLD_LEVEL) : "amesbury_sem"}]
if {$level ni {amesbury_sem ctx_engine}} {
  stop "unknown level $level"
}
set needed {HOLD_ODB HOLD_SDC HOLD_LIBS HOLD_CORNER HOLD_CSV HOLD_PARASITICS}
if {$level eq "amesbury_sem"} {
  lappend needed HOLD_INSERTION
}
foreach name $needed {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set inputs [concat $::env(HOLD_ODB) $::env(HOLD_SDC) $::env(HOLD_LIBS)]
if {$level eq "amesbury_sem"} {
  lappend inputs $::env(HOLD_INSERTION)
}
foreach file $inputs {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}
set corner $::env(HOLD_CORNER)

# Read the corner's libraries and the routed top
foreach library $::env(HOLD_LIBS) {
  read_liberty $library
}
read_db $::env(HOLD_ODB)

# Annotate the wires: a SPEF file, or the estimates of a stage
set parasitics $::env(HOLD_PARASITICS)
if {$parasitics in {placement global_routing}} {
  source $::env(HOLD_PLATFORM)/setRC.tcl
  if {[info exists ::env(HOLD_ESTIMATES)] && $::env(HOLD_ESTIMATES) ne ""} {
    source $::env(HOLD_ESTIMATES)
  } elseif {$parasitics eq "placement"} {
    set_wire_rc -clock -layer M5
  }
  say "$corner: wires estimated from the $parasitics"
} elseif {[file readable $parasitics]} {
  say "$corner: wires from $parasitics"
} else {
  stop "no parasitics in $parasitics"
}
proc annotate {} {
  global parasitics
  if {$parasitics in {placement global_routing}} {
    estimate_parasitics -$parasitics
  } else {
    read_spef $parasitics
  }
}

# Read the constraints between two annotations, so that the port budgets follow the wired tree and the loads
# are timed with the wires
annotate
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
annotate
set setup [worst_slack -max]
set hold [worst_slack -min]
puts "FIGURE hold_buffers_setup_slack_ps_$corner [format %.1f $setup]"
puts "FIGURE hold_buffers_hold_slack_ps_$corner [format %.1f $hold]"

# Partition register arrival at the top: the clock pin's, plus the insertion that the views measured
set insertion 0.0
if {$level eq "amesbury_sem"} {
  set handle [open $::env(HOLD_INSERTION)]
  set insertion [string trim [read $handle]]
  close $handle
  if {![string is double -strict $insertion]} {
    stop "no insertion in $::env(HOLD_INSERTION)"
  }
}
proc arrival {pin side} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\((clk_core|clk_apb) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return ""
  }
  return [expr {$side eq "early" ? $early : $late}]
}

# Name the path class from the ends of the worst early path through a buffer
proc channel {port} {
  switch -regexp -- $port {
    {^(rx_tready|tx_tready|req_ready|rsp_ready|cmd_ready)$} { return ready }
    {^rx_} { return rx }
    {^tx_} { return tx }
    {^req_} { return req }
    {^rsp_} { return rsp }
    {^cmd_} { return cmd }
    {^scan_} { return scan }
    {^rst_} { return reset }
  }
  return "partition_other"
}
# The partition's classes: scan links between its registers, scan ports, each input and output port by its
# channel, the banks' pins, and paths between registers
proc partition_class {start end} {
  set end_leaf [lindex [split $end /] end]
  if {[regexp {^scan_} $start] || [regexp {^scan_} $end]} {
    return [list scan_port scan]
  }
  if {$end_leaf eq "SI"} {
    return [list scan_link scan]
  }
  if {[llength [get_ports -quiet $start]]} {
    return [list input [channel [regsub {\[.*$} $start ""]]]
  }
  if {[llength [get_ports -quiet $end]]} {
    return [list output [channel [regsub {\[.*$} $end ""]]]
  }
  foreach pin [list $start $end] {
    set cell [get_cells -quiet -of_objects [get_pins -quiet $pin]]
    if {[llength $cell] && [string match fakeram* [get_property $cell ref_name]]} {
      return [list bank internal]
    }
  }
  return [list internal internal]
}
proc path_class {start end start_clock end_clock} {
  if {$::level eq "ctx_engine"} {
    return [partition_class $start $end]
  }
  set start_leaf [lindex [split $start /] end]
  set end_leaf [lindex [split $end /] end]
  if {[regexp {^(SI|SE)$} $end_leaf] || [regexp {^scan_} $start] || [regexp {^scan_} $end]
      || [regexp {^u_ctx[0-3]/scan_} $start] || [regexp {^u_ctx[0-3]/scan_} $end]} {
    return scan
  }
  if {$start_clock eq "clk_apb" || $end_clock eq "clk_apb"} {
    return clk_apb
  }
  foreach pin [list $start $end] {
    if {[regexp {^u_ctx[0-3]/(.+)$} $pin -> port]} {
      return [channel [regsub {\[.*$} $port ""]]
    }
  }
  if {[regexp {^(rx|tx)[0-3]_} $start] || [regexp {^(rx|tx)[0-3]_} $end]} {
    return stream_port
  }
  if {[string match capture_* $start] || [string match capture_* $end]
      || [string match u_capture.* $start] || [string match u_capture.* $end]} {
    return capture
  }
  if {[string match u_tick.* $start]} {
    return tick
  }
  return other
}

# Launch and capture clock arrival of a path's ends
proc launch_arrival {path start} {
  global insertion
  if {[regexp {^(u_ctx[0-3])/} $start -> partition]} {
    set clock [arrival [get_pins $partition/clk_core] early]
    return [expr {$clock eq "" ? "" : $clock + $insertion}]
  }
  set pin [get_pins -quiet $start]
  if {[llength $pin]} {
    set cell [get_cells -of_objects $pin]
    foreach clock_pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $clock_pin is_clock]} {
        return [arrival $clock_pin early]
      }
    }
  }
  # An input port starts at its reference register's early arrival
  return [get_property [lindex [get_property $path points] 0] arrival]
}
proc capture_arrival {path end} {
  global insertion
  if {[regexp {^(u_ctx[0-3])/} $end -> partition]} {
    set clock [arrival [get_pins $partition/clk_core] late]
    return [expr {$clock eq "" ? "" : $clock + $insertion}]
  }
  set clock_pin [get_property $path endpoint_clock_pin]
  if {$clock_pin eq "" || $clock_pin eq "NULL"} {
    return ""
  }
  return [arrival $clock_pin late]
}

# Time each buffer of the repair on its worst early path
set buffers [get_cells -quiet hold*]
if {![llength $buffers]} {
  stop "no hold buffer (hold*) in $::env(HOLD_ODB)"
}
set out [open $::env(HOLD_CSV) w]
puts $out "buffer,master,class,channel,start,end,start_clock,end_clock,hold_slack_ps,setup_slack_ps,buffer_delay_ps,path_buffers,path_buffer_delay_ps,launch_ps,capture_ps"
set untimed 0
set count 0
foreach cell $buffers {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set output [get_pins -quiet $name/Y]
  set paths [find_timing_paths -through $output -path_delay min -group_path_count 1]
  if {![llength $paths]} {
    incr untimed
    puts $out "$name,$master,untimed,,,,,,,,,,,,"
    continue
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set start_clock [get_name [get_property $path startpoint_clock]]
  set end_clock [get_name [get_property $path endpoint_clock]]
  lassign [path_class $start $end $start_clock $end_clock] class channel
  if {$channel eq ""} {
    set channel $class
  }

  # Sum the delay of the repair's buffers on the path
  set delay 0.0
  set own 0.0
  set along 0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    set time [get_property $point arrival]
    if {[regexp {^(hold[0-9]+)/Y$} $pin -> instance] && $previous ne ""} {
      set step [expr {$time - $previous}]
      set delay [expr {$delay + $step}]
      incr along
      if {$instance eq $name} {
        set own $step
      }
    }
    set previous [expr {[regexp {^hold[0-9]+/A$} $pin] ? $time : ""}]
  }

  # Late slack through the buffer, for the paths that hold buffers make long
  set late [find_timing_paths -through $output -path_delay max -group_path_count 1]
  set setup_slack [expr {[llength $late] ? [format %.1f [get_property [lindex $late 0] slack]] : ""}]
  set launch [launch_arrival $path $start]
  set capture [capture_arrival $path $end]
  puts $out [join [list $name $master $class $channel $start $end $start_clock $end_clock \
    [format %.1f [get_property $path slack]] $setup_slack [format %.1f $own] $along [format %.1f $delay] \
    [expr {$launch eq "" ? "" : [format %.1f $launch]}] [expr {$capture eq "" ? "" : [format %.1f $capture]}]] ,]
  incr count
  if {$count % 2000 == 0} {
    say "$corner: $count of [llength $buffers] buffers timed"
  }
}
close $out
puts "FIGURE hold_buffers_count [llength $buffers]"
say "$corner: [llength $buffers] hold buffers, $untimed on no timed path, written to $::env(HOLD_CSV)"
if {$untimed} {
  say "$corner: $untimed buffers lie on no timed path"
}
