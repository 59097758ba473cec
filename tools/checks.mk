# Tool commands of the project's own checks

CHECKS_THREADS ?= 4
SIMULATOR := poppy

# Write a layout database as a netlist without physical cells: $(call checks_netlist,ODB,NETLIST)
checks_netlist = CHECKS_ODB=$(1) CHECKS_NETLIST=$(2) $(LAYOUT) -exit -no_init -threads $(CHECKS_THREADS) \
  $(PROJECT_DIR)/tools/checks_netlist.tcl > $(2).log 2>&1 || { tail -5 $(2).log; echo "FAIL: netlist not written from $(1)"; exit 1; }

# Simulate a netlist testbench in four states, no delays but the flops' own: $(call checks_simulate,ARGUMENTS,LOG)
checks_simulate = ( $(SIMULATOR) sim --timescale 1ns/1ps -nospecify --threads $(CHECKS_THREADS) $(1) > $(2) 2>&1; \
  status=$$?; grep -E '^(FIGURE|ERROR|[a-z_]+: )' $(2) | grep -v '^read '; exit $$status )

# Time the flat design in one session a mode and corner: $(call checks_flat,LOG) with FLAT_* set
checks_flat = ( $(LAYOUT) -exit -no_init -threads $(CHECKS_THREADS) $(PROJECT_DIR)/checks/timing/flat.tcl > $(1) 2>&1; \
  status=$$?; grep -E '^(FIGURE|flat: |Error)' $(1); exit $$status )

# Read a DEF for the layout figures: $(call checks_layout,LOG) with FIG_* set
checks_layout = ( openroad -no_init -exit $(PROJECT_DIR)/checks/figures/layout_figures.tcl > $(1) 2>&1; \
  status=$$?; grep -E '^(FIGURE|figures: |\[ERROR)' $(1); exit $$status )

# Power of one level on the workload's activity: $(call checks_power,LOG) with POWER_* set
checks_power = ( $(LAYOUT) -exit -no_init -threads $(CHECKS_THREADS) $(PROJECT_DIR)/checks/power/power.tcl > $(1) 2>&1; \
  status=$$?; grep -E '^(power: |Error)' $(1); exit $$status )

# Time one routed level alone for the speed grade tables: $(call checks_grade,LOG) with GRADE_* set
checks_grade = ( $(LAYOUT) -exit -no_init -threads $(CHECKS_THREADS) $(PROJECT_DIR)/checks/timing/grade_level.tcl > $(1) 2>&1; \
  status=$$?; grep -E '^(grade: |Error)' $(1); exit $$status )
