# Final timing by corner, antennas

# Read the extraction for each corner
# The stock report reads it once, which times the fast corner on the slow corner's annotation.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

# Report slack, skew and limits at each corner
foreach corner $::env(CORNERS) {
  puts "final: corner $corner"
  report_check_types -scenes $corner -max_delay -min_delay -max_slew -max_capacitance -max_fanout
  report_clock_skew -scenes $corner
  report_clock_skew -hold -scenes $corner
}
report_tns
report_tns -min

# Check antennas, though the kit's technology has no rules for them
check_antennas -report_file $::env(REPORTS_DIR)/6_antennas.log
puts "final: antenna report $::env(REPORTS_DIR)/6_antennas.log"
