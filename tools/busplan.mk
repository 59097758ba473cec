# Tool commands of the bus plan check

BUSPLAN_DIR = $(PROJECT_DIR)/$(CHECKS_GRADE)/busplan

# Trace the buses and time them flat at one corner: $(call busplan_measure,CORNER,TOP_NETLIST,CTX_NETLIST,TOP_SPEF,CTX_SPEF)
busplan_measure = ( BUS_CORNER=$(1) BUS_TOP_NETLIST=$(2) BUS_CTX_NETLIST=$(3) BUS_TOP_SPEF=$(4) BUS_CTX_SPEF=$(5) \
  BUS_SDC=$(PROJECT_DIR)/constraints/amesbury_sem.func.sdc BUS_KIT=$(PLATFORM_DIR) \
  BUS_LIST=$(PROJECT_DIR)/checks/busplan/buses.tcl BUS_OUT=$(BUSPLAN_DIR)/$(1).csv BUS_NETS=$(BUSPLAN_DIR)/nets_$(1).txt BUS_STATIONS=$(BUSPLAN_DIR)/stations_$(1).txt \
  $(LAYOUT) -exit -no_init -threads $(CHECKS_THREADS) $(PROJECT_DIR)/checks/busplan/measure.tcl > $(BUSPLAN_DIR)/$(1).log 2>&1; \
  status=$$?; grep -E '^(busplan: |Error)' $(BUSPLAN_DIR)/$(1).log; exit $$status )

# Add up the bus wires by layer in the routed top: $(call busplan_layers,ODB)
busplan_layers = ( BUS_ODB=$(1) BUS_NETS=$(BUSPLAN_DIR)/nets_slow.txt BUS_STATIONS=$(BUSPLAN_DIR)/stations_slow.txt \
  BUS_OUT=$(BUSPLAN_DIR)/layers.csv BUS_PLACES=$(BUSPLAN_DIR)/places.csv BUS_RUNS=$(BUSPLAN_DIR)/runs.csv \
  $(LAYOUT) -exit -no_init -threads $(CHECKS_THREADS) $(PROJECT_DIR)/checks/busplan/layers.tcl > $(BUSPLAN_DIR)/layers.log 2>&1; \
  status=$$?; grep -E '^(busplan: |Error)' $(BUSPLAN_DIR)/layers.log; exit $$status )
