# Hold buffers on the routed wires, after detailed routing
#
# Hold is repaired on the global routes, against estimated wires. This stage extracts the routed wires,
# takes out the hold buffers that no endpoint needs at any corner, repairs the ends that then miss the
# margin, and routes the changed nets and the cells that legalizing moved.

source $::env(FLOW_DIR)/common/route_eco.tcl
source $::env(FLOW_DIR)/common/hold_trim.tcl
source $::env(TIMING_SETTINGS_TCL)

# Bar the cells that the stages before routing bar
# The routing step sets no bar of its own, so its repair would otherwise take any cell of the kit.
set_dont_use $::env(DONT_USE_CELLS)

proc ::post_route_worst {} {
  return [list [worst_slack -max] [worst_slack -min]]
}

::route_eco::extract $::env(RESULTS_DIR)/5_2_route_eco.spef
lassign [::post_route_worst] setup hold
puts "post_route: extracted, worst setup [format %.2f $setup] ps, worst hold [format %.2f $hold] ps"
set margin $::env(POST_ROUTE_HOLD_MARGIN)

# Take out the hold buffers that the extracted wires do not need
# A path into or out of a partition keeps 6 ps more, which flat timing inside the partition can read worse
# than its view. Buffers whose two nets carry over 8 fF of wire stay.
set chosen [::hold_trim::choose hold* $margin 6.0 8.0]
if {[llength $chosen]} {
  set places [::route_eco::places]
  global_route -start_incremental
  set nets [::hold_trim::remove $chosen]
  lassign [::route_eco::unroute $places $nets] count unrouted
  puts "post_route: [llength $chosen] hold buffers taken out, $count nets on them or on moved cells, $unrouted unrouted"
  global_route -end_incremental
  detailed_route {*}$::all_args
  ::route_eco::extract $::env(RESULTS_DIR)/5_2_route_eco.spef
  lassign [::post_route_worst] setup hold
  puts "post_route: after taking out, worst setup [format %.2f $setup] ps, worst hold [format %.2f $hold] ps"
}
if {$hold >= $margin} {
  puts "post_route: hold meets the margin of $margin ps, nothing to repair"
  return
}

# Repair hold against the extracted wires, then legalize
set places [::route_eco::places]
global_route -start_incremental
set ::env(HOLD_SLACK_MARGIN) $margin
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# Unroute every net on a new or moved cell, and let the router join them again
lassign [::route_eco::unroute $places {}] nets unrouted
puts "post_route: $nets nets on new or moved cells, $unrouted unrouted"
global_route -end_incremental
detailed_route {*}$::all_args

# Judge the result on the new wires
::route_eco::extract $::env(RESULTS_DIR)/5_2_route_eco.spef
lassign [::post_route_worst] setup hold
puts "post_route: after repair, worst setup [format %.2f $setup] ps, worst hold [format %.2f $hold] ps"
