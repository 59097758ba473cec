# Context engine partition

export DESIGN_NAME = ctx_engine
export DESIGN_NICKNAME = ctx_engine
export PLATFORM = asap7
export FLOW_DIR = $(PROJECT_DIR)/flow

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/ctx_engine/synth/ctx_engine.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/ctx_engine.flow.sdc

# Libraries: slow corner, three thresholds, context banks
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Floorplan: 167.5 x 148.2 um partition for 53% utilization, banks and scan swap by script
export DIE_AREA = 0 0 167.508 148.23
export CORE_AREA = 1.08 1.08 166.428 147.15
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/ctx_engine/floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_DIR)/common/pdn_partition.tcl

# Routing layers: the partition stays on M1 to M6
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement: chains stitched after the first global placement, then pins
export SCAN_CHAINS = clk_core:0:8
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/ctx_engine/pins.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# Corners: slow for setup, fast for hold; the banks have one view, derated in the SDC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock tree: built for the slow corner's sink slew, banks hung on the register tree after it
export PRE_CTS_TCL = $(FLOW_DIR)/common/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/common/post_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_sink_slew 60 -max_skew 25
export SKIP_CTS_REPAIR_TIMING = 1
export TREE_SDC_FILE = $(PROJECT_DIR)/constraints/ctx_engine.flow.sdc

# Repair: wires estimated from the extraction rules after the tree, hold padded only where it misses
# Flat timing reads the partition's internal hold as it reads it alone, and its port paths better, so one
# small margin serves every path class (specification, Clock trees).
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 5
export TIMING_SETTINGS_TCL = $(PROJECT_DIR)/tools/timing.tcl
export HOLD_DELAY_CELLS = HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export PRE_GLOBAL_ROUTE_TCL = $(TIMING_SETTINGS_TCL)

# After detailed routing: hold buffers that the extracted wires do not need taken out, misses repaired
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/common/post_route.tcl
export POST_ROUTE_HOLD_MARGIN = 4

# Final report by corner
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/common/final.tcl
