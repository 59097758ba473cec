# Functional ECO on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/common/route_eco.tcl
load_design 6_0_start.odb 6_0_start.sdc
source $::env(TIMING_SETTINGS_TCL)
set_propagated_clock [all_clocks]
source $::env(ECO_PATCH_TCL)
source $::env(FLOW_DIR)/amesbury_sem_eco/changed_slack.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set places [::route_eco::places]
set start_count [llength [$block getInsts]]
puts "eco: [llength $eco_changed_registers] registers change, $start_count cells at the start"

# Keep every cell of the start where it is
set statuses {}
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the routed database"
  }
  return $inst
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the routed database"
  }
  return $net
}

global_route -start_incremental

# Take the old next-state inputs off the changed registers
foreach {register pin net} $eco_register_inputs {
  [[eco_inst $register] findITerm $pin] disconnect
}

# Remove the cells that fed only the old next states, and their nets
foreach name $eco_removed_cells {
  odb::dbInst_destroy [eco_inst $name]
}
set removed_nets 0
foreach name $eco_dead_nets {
  set net [eco_net $name]
  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
    error "eco: net $name still has pins after the sweep"
  }
  odb::dbNet_destroy $net
  incr removed_nets
}
puts "eco: [llength $eco_removed_cells] cells and $removed_nets nets removed"

# Add the patch cells and their nets
foreach name $eco_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $block $name
}
foreach {name master_name pins} $eco_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [eco_net $net]
  }
}
foreach {register pin net} $eco_register_inputs {
  [[eco_inst $register] findITerm $pin] connect [eco_net $net]
}
puts "eco: [expr {[llength $eco_cells] / 3}] cells added"

# Start each new cell at the centre of the placed cells on its nets, in order of the patch's depth
proc eco_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [$peer isPlaced]} {
        lassign [$peer getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach {name master_name pins} $eco_cells {
    set inst [eco_inst $name]
    set centre [eco_centre $inst]
    if {[llength $centre]} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}

# Legalize the new cells into free sites, every other cell locked
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} {
    incr moved
    puts "eco: moved $name"
  }
}
puts "eco: $moved cells of the start moved"
if {$moved} {
  error "eco: legalizing moved cells of the start"
}

# Route the patch's nets and the reused nets again, and nothing else
lassign [::route_eco::unroute $places [concat $eco_new_nets $eco_reused_nets]] nets unrouted
puts "eco: $nets nets on new cells or reused, $unrouted of them unrouted"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}

# Time the changed registers on the extracted wires
# The patch adds no repair: it fails here if a changed register misses setup or hold, so that the cause is
# read before any repair is written.
::route_eco::extract $::env(RESULTS_DIR)/6_0_eco.spef
set worst [eco_slack after]
report_tns
report_tns -min
report_worst_slack -max
report_worst_slack -min
if {[dict get $worst slow] < 0 || [dict get $worst fast] < 0} {
  error "eco: a changed register misses its timing"
}

# Fill the sites that the patch left free
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement
set end_count [llength [$block getInsts]]
puts "eco: $end_count cells at the end"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: done"
