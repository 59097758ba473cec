# Hold repair on the routed wires, after detailed routing
#
# Hold is repaired after the clock tree and after global routing against
# estimated wires. Short hold paths between distant branches of a top's tree
# then come out a few picoseconds short once the wires are extracted. This
# stage extracts the routed wires, repairs hold against them at every corner
# and routes the new buffers and the cells that legalizing moved.

proc ::post_route_worst {} {
  return [list [worst_slack -max] [worst_slack -min]]
}

# Extract the routed wires and annotate each corner with them
proc ::post_route_extract {} {
  set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
}

::post_route_extract
lassign [::post_route_worst] setup hold
puts "post_route: extracted, worst setup [format %.2f $setup] ps, worst hold [format %.2f $hold] ps"
set margin $::env(POST_ROUTE_HOLD_MARGIN)
if {$hold >= $margin} {
  puts "post_route: hold meets the margin of $margin ps, nothing to repair"
  return
}

# Note each cell's place, to find the ones that legalizing moves
set block [ord::get_db_block]
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

# Repair hold against the extracted wires, then legalize
global_route -start_incremental
repair_timing -hold -hold_margin $margin -verbose
detailed_placement
check_placement -verbose

# Unroute every net on a new or moved cell, and let the router join them again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set unrouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "post_route: [dict size $touched] nets on new or moved cells, $unrouted unrouted"
global_route -end_incremental
detailed_route {*}$::all_args

# Judge the result on the new wires
::post_route_extract
lassign [::post_route_worst] setup hold
puts "post_route: after repair, worst setup [format %.2f $setup] ps, worst hold [format %.2f $hold] ps"
