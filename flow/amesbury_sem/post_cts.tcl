# Top clock tree completion

# Estimate the wires from the extraction rules from here on
source $::env(TIMING_SETTINGS_TCL)

# Set the port budgets against the built tree
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "post_cts: constraints read again against the tree"

# Order the top's own scan chains against the tree's leaves
source $::env(FLOW_DIR)/common/scan_reorder.tcl
::scan_reorder::run
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Bring each partition's registers to the clock arrival of the top registers on its port paths
# The tree builder balances a partition by its timing view's clock tree path. In the flat timing of run R06
# that left the partitions' registers 29 to 41 ps ahead of the top's at SS, which the early side of their
# port windows felt. A partition's registers arrive at its clock pin's arrival plus the mean insertion that
# its views measured; while that lies more than 12 ps (about a third of a buffer) ahead of the mean of the
# top registers on its port paths at SS, its clock pin gets one more buffer. The step after routing checks
# the result on the extracted wires.
source $::env(FLOW_DIR)/amesbury_sem/port_clock.tcl
foreach partition [get_cells -filter "ref_name == ctx_engine"] {
  set name [get_full_name $partition]
  lassign [::port_clock::target $name] target count
  for {set added 0} {$added < 4} {incr added} {
    set gap [expr {$target - [::port_clock::partition $name]}]
    if {$gap <= 12.0} {
      break
    }
    insert_buffer -load_pins [get_pins $name/clk_core] -buffer_cell BUFx8_ASAP7_75t_R \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
    estimate_parasitics -placement
  }
  puts "post_cts: $name: $count port registers of the top at [format %.1f $target] ps, $added clock buffers added,\
    its registers now [format %.1f $gap] ps ahead of them (negative: behind)"
}

# Repair setup, then legalize
# Hold waits for the global routes, whose estimates follow the routed clock trunks.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
