# Partition alone: early slack at every endpoint

proc say {text} {
  puts "alone: $text"
}
proc stop {text} {
  puts "alone: FAIL $text"
  exit 1
}

# Read the settings
foreach name {ALONE_NETLIST ALONE_SDC ALONE_LIBS ALONE_SPEF ALONE_CSV} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach file [concat $::env(ALONE_NETLIST) $::env(ALONE_SDC) $::env(ALONE_LIBS) $::env(ALONE_SPEF)] {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}

# Read the corner's libraries, the routed netlist and its wires
foreach library $::env(ALONE_LIBS) {
  read_liberty $library
}
read_verilog $::env(ALONE_NETLIST)
if {![link_design ctx_engine]} {
  stop "link failed"
}
read_spef $::env(ALONE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ALONE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ALONE_SPEF)
say "worst setup [format %.1f [worst_slack -max]] ps, worst hold [format %.1f [worst_slack -min]] ps"

# Write the endpoints
source [file join [file dirname [info script]] endpoint_slack.tcl]
set count [write_endpoint_slack $::env(ALONE_CSV) {}]
if {!$count} {
  stop "no endpoint timed"
}
say "$count endpoints written to $::env(ALONE_CSV)"
