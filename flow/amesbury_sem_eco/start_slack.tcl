# Slack of the changed registers in the routed top before the ECO

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/common/route_eco.tcl
load_design 6_0_start.odb 6_0_start.sdc
source $::env(TIMING_SETTINGS_TCL)
set_propagated_clock [all_clocks]
source $::env(ECO_PATCH_TCL)
source $::env(FLOW_DIR)/amesbury_sem_eco/changed_slack.tcl

# Extract the start's wires as the ECO extracts its own
::route_eco::extract $::env(RESULTS_DIR)/6_0_start.spef
eco_slack before
report_worst_slack -max
report_worst_slack -min
