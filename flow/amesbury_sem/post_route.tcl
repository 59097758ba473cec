# Top after detailed routing: partition clock delay checked on the routed wires, then hold repair
#
# After the tree, each partition's clock pin got buffers until, by the estimated wires, its registers
# lay within 12 ps of the top registers' mean at SS. The estimates before routing overstate the top
# registers' latency more than the partitions' pins' (R06: 613.6 ps estimated against 567.1 ps in the
# flat timing, and the partitions' registers then arrived 25 to 39 ps after the top's). Here the
# routed wires are extracted and each partition loses or gains one delay buffer if its registers lie
# more than 12 ps (about half a buffer) from the top registers' mean; the changed nets are routed
# again before the hold repair of the common stage.

proc ::top_extract {} {
  set spef $::env(RESULTS_DIR)/5_2_route_clock.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
}

proc ::top_clock_mid {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "post_route: no clk_core arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

::top_extract
set handle [open $::env(PARTITION_INSERTION)]
set insertion [string trim [read $handle]]
close $handle
set arrivals {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq "ctx_engine" || [get_property $cell is_macro]} {
    continue
  }
  lappend arrivals [::top_clock_mid $pin]
}
set top_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts "post_route: top registers' mean clock arrival [format %.1f $top_mean] ps at SS on the routed wires"

# Decide one change for each partition
set block [ord::get_db_block]
set removals {}
set additions {}
foreach partition [get_cells -filter "ref_name == ctx_engine"] {
  set name [get_full_name $partition]
  set pin [get_pins $name/clk_core]
  set gap [expr {$top_mean - [::top_clock_mid $pin] - $insertion}]
  set delays [lmap cell [get_cells -quiet ${name}_clock_delay*] {get_full_name $cell}]
  if {$gap < -12.0 && [llength $delays]} {
    # Take out the delay buffer that drives the pin
    set driver [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
    if {$driver ni $delays} {
      error "post_route: the clock pin of $name is driven by $driver, not by one of its delay buffers"
    }
    lappend removals $name $driver
    puts "post_route: $name: registers [format %.1f [expr {-$gap}]] ps after the top's, one delay buffer of [llength $delays] taken out"
  } elseif {$gap > 12.0 && [llength $delays] < 4} {
    lappend additions $name
    puts "post_route: $name: registers [format %.1f $gap] ps ahead of the top's, one delay buffer added"
  } else {
    puts "post_route: $name: registers [format %.1f $gap] ps ahead of the top's (negative: behind), kept"
  }
}

# Make the changes, legalize, and route every net on a changed or moved cell again
if {[llength $removals] || [llength $additions]} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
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
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[dict exists $places $inst_name] && [dict get $places $inst_name] eq [$inst getLocation]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched [$net getName]
      }
    }
  }
  set unrouted 0
  foreach net_name [lsort -unique $touched] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "post_route: [llength [lsort -unique $touched]] nets on changed or moved cells, $unrouted unrouted"
  global_route -end_incremental
  detailed_route {*}$::all_args
}

# Hold repair on the routed wires
source $::env(FLOW_DIR)/common/post_route.tcl
