# Layout tool settings for timing after the clock tree

# Estimate wires as the extraction will find them
# The platform's wire table, which every stage reads, priced the top's clock trunks at about 1.6 times the
# capacitance that the extraction rules give: the repair on global routes then saw the capture registers 30
# to 45 ps later than the port reference register at FF, and padded their paths by that much.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
puts "timing: wires estimated from the rules in $::env(PLATFORM_DIR)/rcx_patterns.rules"

# Repair hold only at the ends that miss the margin
# Without -hold_missed_only the repair goes on padding ends that already meet it: on the top's global
# routes it added 2,700 of its 6,750 buffers after every end had met the 10 ps margin.
#
# Where HOLD_DELAY_CELLS names delay cells, hold repair may use them and setup repair may not: setup is
# repaired first, then hold with those cells allowed. A delay cell gives two to three times a small
# buffer's delay at FF in a similar area.
if {[info commands ::repair_timing_helper_stock] eq ""} {
  rename ::repair_timing_helper ::repair_timing_helper_stock
  proc ::repair_timing_helper {args} {
    if {![info exists ::env(HOLD_DELAY_CELLS)] || $::env(HOLD_DELAY_CELLS) eq "" || "-setup" in $args} {
      ::repair_timing_helper_stock -hold_missed_only {*}$args
      return
    }
    if {"-hold" ni $args} {
      ::repair_timing_helper_stock -hold_missed_only -setup {*}$args
    }
    set cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
    unset_dont_use $cells
    ::repair_timing_helper_stock -hold_missed_only -hold {*}[lsearch -all -inline -not -exact $args -hold]
    set_dont_use $cells
  }
}
