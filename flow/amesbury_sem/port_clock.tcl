# Clock arrival of a partition's registers against the top registers on its port paths
#
# A partition's port windows count from its registers' mean clock arrival, and the top's side of each port
# path starts or ends at a top register: a station, a router, the command or reset register. A partition
# is therefore balanced against the mean clock arrival of those registers, not of the whole top.

namespace eval ::port_clock {}

# Midway between early and late clk_core arrival at a pin, at SS unless another scene is named
proc ::port_clock::mid {pin {scene slow}} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "port_clock: no clk_core arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Mean clock arrival at SS of the top's registers on the partition's port paths
proc ::port_clock::target {partition} {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $partition/*] {
    if {[regexp {/(clk_core|rst_core_n|scan_[a-z]+)(\[|$)} [get_full_name $pin]]} {
      continue
    }
    lappend [expr {[get_property $pin direction] eq "input" ? "inputs" : "outputs"}] $pin
  }
  set cells [concat [get_fanin -to $inputs -startpoints_only -flat -only_cells] \
    [get_fanout -from $outputs -endpoints_only -flat -only_cells]]
  set arrivals {}
  foreach cell [lsort -unique $cells] {
    # Ports of the top (the streams' startpoints) come back as no cell
    if {[get_full_name $cell] eq "" || [llength [get_lib_cells -quiet -of_objects $cell]] != 1} {
      continue
    }
    if {[get_property $cell ref_name] eq "ctx_engine" || [get_property $cell is_macro]} {
      continue
    }
    if {![get_property [get_lib_cells -of_objects $cell] is_sequential]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend arrivals [::port_clock::mid $pin]
      }
    }
  }
  if {![llength $arrivals]} {
    error "port_clock: no top register on the port paths of $partition"
  }
  return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
}

# The partition's mean register clock arrival, from its clock pin and its views' insertion
proc ::port_clock::partition {partition} {
  set handle [open $::env(PARTITION_INSERTION)]
  set insertion [string trim [read $handle]]
  close $handle
  return [expr {[::port_clock::mid [get_pins $partition/clk_core]] + $insertion}]
}

# Mean midway clk_core arrival of a list of pins
proc ::port_clock::mean {pins {scene slow}} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [::port_clock::mid $pin $scene]}]
  }
  return [expr {$sum / [llength $pins]}]
}
