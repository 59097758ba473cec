# Top after detailed routing: partition clock delay checked on the routed wires, then the hold buffers
#
# After the tree, each partition's clock pin got buffers until, by the estimated wires, its registers lay
# within 12 ps of the top registers on its port paths at SS. The estimates now follow the extraction rules
# (570 to 578 ps at the tree, 575 to 587 ps extracted); on the platform's wire table they had
# overstated the top's latency by about 47 ps (R06). Here the routed wires are extracted and each partition
# loses or gains one delay buffer if its registers lie more than 18 ps from those registers: one buffer
# moves them by about 33 ps at SS, so only a gap over half of that shrinks by the change. The changed nets
# are routed again before the hold step of the common stage.

source $::env(FLOW_DIR)/common/route_eco.tcl
source $::env(FLOW_DIR)/amesbury_sem/port_clock.tcl
source $::env(TIMING_SETTINGS_TCL)
::route_eco::extract $::env(RESULTS_DIR)/5_2_route_clock.spef

# Choose the port reference register again on the extracted wires, as sign-off does
# The constraints written after the tree name the register that was nearest the mean clock arrival on the
# estimated wires. Deleting the clocks also deletes the port delays that refer to it.
delete_clock [all_clocks]
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(RESULTS_DIR)/5_2_route_clock.spef
}
puts "post_route: constraints read again, port reference [get_full_name [lindex $core_outside end]]"

# Decide one change for each partition, against the top registers on its port paths
set block [ord::get_db_block]
set removals {}
set additions {}
foreach partition [get_cells -filter "ref_name == ctx_engine"] {
  set name [get_full_name $partition]
  set pin [get_pins $name/clk_core]
  lassign [::port_clock::target $name] target count
  set gap [expr {$target - [::port_clock::partition $name]}]
  puts "post_route: $name: $count port registers of the top at [format %.1f $target] ps on the routed wires"
  set delays [lmap cell [get_cells -quiet ${name}_clock_delay*] {get_full_name $cell}]
  if {$gap < -18.0 && [llength $delays]} {
    # Take out the delay buffer that drives the pin
    set driver [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
    if {$driver ni $delays} {
      error "post_route: the clock pin of $name is driven by $driver, not by one of its delay buffers"
    }
    lappend removals $name $driver
    puts "post_route: $name: registers [format %.1f [expr {-$gap}]] ps after them, one delay buffer of [llength $delays] taken out"
  } elseif {$gap > 18.0 && [llength $delays] < 4} {
    lappend additions $name
    puts "post_route: $name: registers [format %.1f $gap] ps ahead of them, one delay buffer added"
  } else {
    puts "post_route: $name: registers [format %.1f $gap] ps ahead of them (negative: behind), kept"
  }
}

# Make the changes, legalize, and route every net on a changed or moved cell again
if {[llength $removals] || [llength $additions]} {
  set places [::route_eco::places]
  global_route -start_incremental
  set touched {}
  foreach {name driver} $removals {
    remove_buffers $driver
    lappend touched [get_full_name [get_nets -of_objects [get_pins $name/clk_core]]]
  }
  foreach name $additions {
    set pin [get_pins $name/clk_core]
    insert_buffer -load_pins $pin -buffer_cell BUFx8_ASAP7_75t_R -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    lappend touched [get_full_name [get_nets -of_objects $pin]] [get_full_name [get_nets -of_objects [get_pins [get_full_name $driver]/A]]]
  }
  detailed_placement
  check_placement -verbose
  lassign [::route_eco::unroute $places $touched] nets unrouted
  puts "post_route: $nets nets on changed or moved cells, $unrouted unrouted"
  global_route -end_incremental
  detailed_route {*}$::all_args
}

# Buffer the request runs whose partition output is slow on the routed wires
# The partition's hold repair can leave a delay cell as an output's driver, and such a cell is too weak for
# the run to the station: in R23 the first route read up to 355 ps of slew at SS on those outputs, against
# the limit of 320 ps. A buffer beside the pin then takes the run, so that the delay cell drives a short wire.
::route_eco::extract $::env(RESULTS_DIR)/5_2_route_runs.spef
set run_slew_limit 256.0
set slow_runs {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == ctx_engine"] -filter "direction == output"] {
  if {[regexp {/req_(valid|data)} [get_full_name $pin]] && [get_property $pin slew_max] > $run_slew_limit} {
    lappend slow_runs [get_full_name $pin] [get_property $pin slew_max]
  }
}
puts "post_route: [expr {[llength $slow_runs] / 2}] request runs over [format %.0f $run_slew_limit] ps of slew at SS"
if {[llength $slow_runs]} {
  set places [::route_eco::places]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  global_route -start_incremental
  set touched {}
  set index 0
  foreach {name slew} $slow_runs {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[$box yMax] / double($dbu) + 2.0}]
    unset_dont_touch $net
    set buffer [insert_buffer -net $net -buffer_cell BUFx4_ASAP7_75t_R -location [list $x $y] \
      -buffer_name run_buffer_$index -net_name run_net_$index]
    set_dont_touch [get_nets -of_objects [get_pins [get_full_name $buffer]/A]]
    set_dont_touch [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]
    lappend touched [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/A]]] \
      [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]
    puts "post_route: $name at [format %.0f $slew] ps: [get_full_name $buffer] beside the pin"
    incr index
  }
  detailed_placement
  check_placement -verbose
  lassign [::route_eco::unroute $places $touched] nets unrouted
  puts "post_route: $nets nets on changed or moved cells, $unrouted unrouted"
  global_route -end_incremental
  detailed_route {*}$::all_args
}

# Hold repair on the routed wires
source $::env(FLOW_DIR)/common/post_route.tcl
