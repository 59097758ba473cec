# Views of a hardened block for one corner

set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
puts "views: corner $corner from $::env(VIEW_ODB)"

# Read one corner's libraries and the final layout
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)
set design [[ord::get_db_block] getName]
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Extract the wires and time with them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/${design}_$corner.spef
read_spef $out/${design}_$corner.spef
report_worst_slack -max
report_worst_slack -min

# Mean clock arrival at the registers from the clock port, midway between early and late, which the
# top's tree adds to the arrival at the clock pin
set arrivals {}
foreach pin [all_registers -clock_pins] {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    lappend arrivals [expr {($early + $late) / 2.0}]
  }
}
if {![llength $arrivals]} {
  error "views: no register clock arrival"
}
set insertion [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set handle [open $out/${design}_$corner.insertion w]
puts $handle [format %.1f $insertion]
close $handle
puts "views: mean register clock arrival [format %.1f $insertion] ps over [llength $arrivals] registers"

# Write the timing view without source latency, which the model would count in
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
puts "views: wrote $out/${design}_$corner.lib and $out/${design}_$corner.spef"

# Write the abstract once, with every used layer blocked over the block
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  puts "views: wrote $out/$design.lef"
}
