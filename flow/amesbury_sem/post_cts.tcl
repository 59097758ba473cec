# Top clock tree completion

# Set the port budgets against the built tree
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "post_cts: constraints read again against the tree"
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Bring each partition's registers to the clock arrival of the top's registers
# The tree builder balances a partition by its timing view's clock tree path. In the flat timing of run R06
# that left the partitions' registers 29 to 41 ps ahead of the top's at SS (mean 531 to 544 ps against
# 573 ps), which the early side of their port windows felt. A partition's registers arrive at its clock
# pin's arrival plus the mean insertion that its views measured; while that lies more than 12 ps (about
# half a buffer) ahead of the top registers' mean at SS, its clock pin gets one more buffer.
proc ::clock_mid {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "post_cts: no clk_core arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}
set handle [open $::env(PARTITION_INSERTION)]
set insertion [string trim [read $handle]]
close $handle
set partitions [get_cells -filter "ref_name == ctx_engine"]
set arrivals {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq "ctx_engine" || [get_property $cell is_macro]} {
    continue
  }
  lappend arrivals [::clock_mid $pin]
}
set top_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts "post_cts: top registers' mean clock arrival [format %.1f $top_mean] ps at SS, partition insertion $insertion ps"
foreach partition $partitions {
  set name [get_full_name $partition]
  set pin [get_pins $name/clk_core]
  for {set added 0} {$added < 4} {incr added} {
    set gap [expr {$top_mean - [::clock_mid $pin] - $insertion}]
    if {$gap <= 12.0} {
      break
    }
    insert_buffer -load_pins $pin -buffer_cell BUFx8_ASAP7_75t_R -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
    estimate_parasitics -placement
  }
  puts "post_cts: $name: $added clock buffers added, its registers now [format %.1f $gap] ps ahead of the top's (negative: behind)"
}

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
