# Amesbury-SEM top

export DESIGN_NAME = amesbury_sem
export DESIGN_NICKNAME = amesbury_sem
export PLATFORM = asap7
export FLOW_DIR = $(PROJECT_DIR)/flow

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/amesbury_sem/synth/amesbury_sem.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/amesbury_sem.flow.sdc

# Libraries: slow corner, three thresholds, memories, the partition's views
# The partition's views are read from its hand-off folder, as they are shipped.
PARTITION = $(PROJECT_DIR)/build/handoff/ctx_engine
PARTITION_SLOW_LIB = $(PARTITION)/ctx_engine_slow.lib
PARTITION_FAST_LIB = $(PARTITION)/ctx_engine_fast.lib
MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PARTITION)/ctx_engine.lef
export ADDITIONAL_LIBS = $(MEMORY_LIBS) $(PARTITION_SLOW_LIB)
export ADDITIONAL_GDS = $(PARTITION)/ctx_engine.gds

# Corners: setup at the slow one, hold at both; the memories have one view for both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(PARTITION_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(PARTITION_FAST_LIB)

# Floorplan: 720 x 360 um, partition row, memories, capture fences and scan swap by script
export DIE_AREA = 0 0 720.036 360.09
export CORE_AREA = 0 0 720.036 360.09
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/amesbury_sem/floorplan.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_DIR)/common/pdn_top.tcl
export POST_PDN_TCL = $(FLOW_DIR)/amesbury_sem/post_pdn.tcl

# Routing layers: signals on M1 to M7, M8 and M9 for power
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement: chains stitched after the first global placement, then pins, then the corridor's and the band's
# repeater chains and layers
export SCAN_CHAINS = clk_core:32:8 clk_apb:40:1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/amesbury_sem/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/amesbury_sem/corridor.tcl
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# Clock tree: tree wires priced on M5, partitions balanced by their insertion delay, the west capture stage on
# a branch of its own
# Setup repair runs after the tree in POST_CTS_TCL, once the SDC has set the port budgets against the tree.
export TOP_SDC = $(PROJECT_DIR)/constraints/amesbury_sem.flow.sdc
export PARTITION_INSERTION = $(PARTITION)/ctx_engine_slow.insertion
export PRE_CTS_TCL = $(FLOW_DIR)/amesbury_sem/pre_cts.tcl
export SCAN_REORDER_SEGMENT = 48
export POST_CTS_TCL = $(FLOW_DIR)/amesbury_sem/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The tree's leaves aim at 60 ps of slew at SS, about 50 ps at TT against sign-off's 60 ps. At the libraries'
# pace of 37.5 ps the tree drew 13% more power, and its mean insertion at SS was 20 ps later.
export CTS_ARGS = -max_skew 30 -max_slew 60
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 5

# From the tree on: wires estimated from the extraction rules, hold repaired on the global routes
export TIMING_SETTINGS_TCL = $(PROJECT_DIR)/tools/timing.tcl
export HOLD_DELAY_CELLS = HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export PRE_GLOBAL_ROUTE_TCL = $(TIMING_SETTINGS_TCL)

# After detailed routing: the partitions' clock delay checked, hold buffers that the extracted wires do not
# need taken out and misses repaired, the changed nets routed again
# The margin is 10 ps: flat timing counts the top's port budgets from the mean over both levels' registers,
# and read the capture inputs up to 7 ps worse than the top alone does.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/amesbury_sem/post_route.tcl
export POST_ROUTE_HOLD_MARGIN = 10

# Finish: M8 and M9 resistance for the drop report, timing by corner
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/amesbury_sem/pre_final.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/common/final.tcl
