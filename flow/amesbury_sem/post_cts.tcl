# Top clock tree completion

# Estimate the wires from the extraction rules from here on
source $::env(TIMING_SETTINGS_TCL)

# Hang the west capture stage on a branch of its own
# The branch runs from the tree's root, since every tree net nearer the stage arrived too late at FF for the
# stage's lead. It ends in a driver at the stage's centre and one leaf buffer for each 36 flops.
source $::env(FLOW_DIR)/amesbury_sem/port_clock.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set fence [$block findGroup capture_stage0]
estimate_parasitics -placement

# Place and wire one buffer of the branch on a new clock net
# Its source type marks it as a cell of the layout steps, as the tree builder's cells are marked.
proc ::capture_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_capture_$name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  set net [odb::dbNet_create $block clknet_capture_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $inst
}

# Centre of a list of {flop x y}
proc ::capture_centre {flops} {
  set x 0.0
  set y 0.0
  foreach flop $flops {
    set x [expr {$x + [lindex $flop 1]}]
    set y [expr {$y + [lindex $flop 2]}]
  }
  return [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
}

# Aim the stage 60 ps before the rest of the tree at FF
# With a 75 ps aim the stage arrived about 80 ps before the mean at FF once routed, and its inputs kept about
# 30 ps of hold from the ports there (run R18). Behind the partition pins of release 1.2 the rest of the tree
# came 15 ps earlier, and the branch from the root, which has no shorter way, reached only 60 ps (run R20).
set rest {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![get_property $cell is_macro] && ![string match ICG* [get_property $cell ref_name]]} {
    lappend rest $pin
  }
}
set rest_fast [::port_clock::mean $rest fast]
set aim [expr {$rest_fast - 60.0}]
puts "post_cts: [llength $rest] registers of the tree at [format %.1f $rest_fast] ps at FF, west capture stage aimed at\
  [format %.1f $aim] ps"

# Find the root net behind the tree's first buffer
set root_buffer {}
foreach iterm [[$block findNet clk_core] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend root_buffer [$iterm getInst]
  }
}
if {[llength $root_buffer] != 1 || ![string match clkbuf_* [[lindex $root_buffer 0] getName]]} {
  error "post_cts: the clk_core port does not drive one tree buffer alone"
}
set root_buffer [lindex $root_buffer 0]
set root [[$root_buffer findITerm Y] getNet]

# Run a chain from the root towards the stage's centre, first along x, then along y
# A buffer beside the root buffer takes the load, and repeaters stand at most 100 um apart. Wired to a tree net
# directly, 200 um of the branch's wire brought that net's farthest load 16 ps later.
set flops {}
foreach name $::capture_clock_pins {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  lappend flops [list $inst [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
lassign [::capture_centre $flops] centre_x centre_y
lassign [$root_buffer getLocation] from_x from_y
set from_x [expr {$from_x / $dbu}]
set from_y [expr {$from_y / $dbu}]
set cell [::capture_buffer tap BUFx8_ASAP7_75t_R $from_x $from_y $root]
set span_x [expr {abs($centre_x - $from_x)}]
set length [expr {$span_x + abs($centre_y - $from_y)}]
set repeaters [expr {int(ceil($length / 100.0)) - 1}]
for {set index 1} {$index <= $repeaters} {incr index} {
  set along [expr {$length * $index / ($repeaters + 1)}]
  if {$along <= $span_x} {
    set x [expr {$from_x + ($centre_x > $from_x ? $along : -$along)}]
    set y $from_y
  } else {
    set x $centre_x
    set y [expr {$from_y + ($centre_y > $from_y ? 1 : -1) * ($along - $span_x)}]
  }
  set cell [::capture_buffer repeater_$index BUFx8_ASAP7_75t_R $x $y [[$cell findITerm Y] getNet]]
}

# Place the driver at the stage's centre
set driver [::capture_buffer driver BUFx16f_ASAP7_75t_R $centre_x $centre_y [[$cell findITerm Y] getNet]]
$fence addInst $driver

# Group the flops into 16 leaves by place, four bands of four, each leaf buffer at its flops' centre
set flops [lsort -real -index 2 $flops]
set band_size [expr {int(ceil([llength $flops] / 4.0))}]
set leaves 0
for {set band 0} {$band < 4} {incr band} {
  set members [lsort -real -index 1 [lrange $flops [expr {$band * $band_size}] [expr {($band + 1) * $band_size - 1}]]]
  set leaf_size [expr {int(ceil([llength $members] / 4.0))}]
  for {set column 0} {$column < 4} {incr column} {
    set leaf [lrange $members [expr {$column * $leaf_size}] [expr {($column + 1) * $leaf_size - 1}]]
    lassign [::capture_centre $leaf] x y
    set buffer [::capture_buffer leaf_$leaves BUFx10_ASAP7_75t_R $x $y [[$driver findITerm Y] getNet]]
    $fence addInst $buffer
    foreach flop $leaf {
      [[lindex $flop 0] findITerm CLK] connect [[$buffer findITerm Y] getNet]
    }
    incr leaves
  }
}

# Check that the stage is not late for its aim
estimate_parasitics -placement
set stage_pins [get_pins u_capture.u_stage0.*/CLK]
set stage [::port_clock::mean $stage_pins fast]
puts "post_cts: [llength $flops] flops of the west capture stage on $leaves leaves, fed from [$root getName] through\
  $repeaters repeaters over [format %.1f $length] um, at [format %.1f $stage] ps at FF"
if {$stage > $aim + 9.0} {
  error "post_cts: the west capture stage arrives [format %.1f [expr {$stage - $aim}]] ps after its aim at FF"
}

# Delay the branch at its driver while the stage is early by more than half a buffer
lassign [$driver getLocation] driver_x driver_y
set delays 0
while {$stage < $aim - 9.0 && $delays < 6} {
  set delay [::capture_buffer delay_$delays BUFx8_ASAP7_75t_R [expr {$driver_x / $dbu - 1.5 * ($delays + 1)}] \
    [expr {$driver_y / $dbu}] [[$driver findITerm A] getNet]]
  $fence addInst $delay
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect [[$delay findITerm Y] getNet]
  estimate_parasitics -placement
  set stage [::port_clock::mean $stage_pins fast]
  incr delays
}
puts "post_cts: west capture stage at [format %.1f $stage] ps at FF after $delays delay buffers,\
  [format %.1f [expr {$rest_fast - $stage}]] ps before the rest of the tree; at [format %.1f [::port_clock::mean $stage_pins]] ps at SS"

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
