# Amesbury-SEM top

export DESIGN_NAME = amesbury_sem
export DESIGN_NICKNAME = amesbury_sem
export PLATFORM = asap7
export FLOW_DIR = $(PROJECT_DIR)/flow

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/amesbury_sem/synth/amesbury_sem.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/amesbury_sem.flow.sdc

# Libraries: slow corner, three thresholds, memories, the placed partition's abstract
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PROJECT_DIR)/build/ctx_engine/ctx_engine.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(PROJECT_DIR)/build/ctx_engine/ctx_engine.lib

# Floorplan: 720 x 360 um, partition row, memories, capture fences and scan swap by script
export DIE_AREA = 0 0 720.036 360.09
export CORE_AREA = 0 0 720.036 360.09
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/amesbury_sem/floorplan.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_DIR)/common/pdn_top.tcl

# Routing layers: signals on M1 to M7, M8 and M9 for power
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement: chains stitched after the first global placement, then pins
export SCAN_CHAINS = clk_core:32:8 clk_apb:40:1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/amesbury_sem/pins.tcl
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
