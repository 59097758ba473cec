# Hold repair on the routed wires, after detailed routing
#
# Hold is repaired after the clock tree and after global routing against
# estimated wires. Short hold paths between distant branches of a top's tree
# then come out a few picoseconds short once the wires are extracted. This
# stage extracts the routed wires, repairs hold against them at every corner
# and routes the new buffers and the cells that legalizing moved.

source $::env(FLOW_DIR)/common/route_eco.tcl

proc ::post_route_worst {} {
  return [list [worst_slack -max] [worst_slack -min]]
}

::route_eco::extract $::env(RESULTS_DIR)/5_2_route_eco.spef
lassign [::post_route_worst] setup hold
puts "post_route: extracted, worst setup [format %.2f $setup] ps, worst hold [format %.2f $hold] ps"
set margin $::env(POST_ROUTE_HOLD_MARGIN)
if {$hold >= $margin} {
  puts "post_route: hold meets the margin of $margin ps, nothing to repair"
  return
}

# Repair hold against the extracted wires, then legalize
set places [::route_eco::places]
global_route -start_incremental
repair_timing -hold -hold_margin $margin -verbose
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
