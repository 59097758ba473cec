# Tool commands of the flow

SYNTHESIS := gatesyn
LAYOUT := /usr/local/bin/laypnr
THREADS ?= 8

# Synthesize one level: $(call synthesize,TOP,FILELIST,SDC,OUT_DIR[,BLACKBOX,LIBERTY])
synthesize = CLK_CORE_PERIOD=$(or $(SYNTH_PERIOD),$(FLOW_PERIOD)) SYNTH_THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) $(if $(SYNTH_PARAMETERS),SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)") \
  $(SYNTHESIS) $(PROJECT_DIR)/tools/synth.tcl $(1) $(2) $(3) $(4) $(5) $(6) > $(4)/synth.log 2>&1 \
  || { tail -20 $(4)/synth.log; exit 1; }; grep -h "FLOW-040" $(4)/synth.log

# Run stock flow steps on the layout tool: $(call flow_steps,LEVEL,STEPS)
flow_make = CLK_CORE_PERIOD=$(FLOW_PERIOD) $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
  WORK_HOME=$(PROJECT_DIR)/build/$(1)/orfs \
  OPENROAD_EXE=$(LAYOUT) \
  NUM_CORES=$(THREADS) \
  PROJECT_DIR=$(PROJECT_DIR) \
  NET_LAYERS_TCL=$(PROJECT_DIR)/tools/net_layers.tcl \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*'
flow_steps = $(call flow_make,$(1)) $(addprefix do-,$(2)) > $(PROJECT_DIR)/build/$(1)/$(lastword $(2)).log 2>&1 \
  || { tail -30 $(PROJECT_DIR)/build/$(1)/$(lastword $(2)).log; exit 1; }

# Run a script of the project's in a level's flow set-up: $(call flow_script,LEVEL,SCRIPT,LOG_STEM)
flow_script = $(call flow_make,$(1)) run RUN_SCRIPT=$(PROJECT_DIR)/$(2) RUN_LOG_NAME_STEM=$(3) \
  > $(PROJECT_DIR)/build/$(1)/$(3).log 2>&1 || { tail -30 $(PROJECT_DIR)/build/$(1)/$(3).log; exit 1; }

# Write a layout step as DEF: $(call write_def,ODB,DEF)
write_def = LAYOUT_ODB=$(1) LAYOUT_DEF=$(2) $(LAYOUT) -exit -no_init -threads $(THREADS) $(PROJECT_DIR)/flow/common/write_def.tcl > $(2).log 2>&1 \
  || { tail -20 $(2).log; exit 1; }

# Prove a level's placed netlist equal to its RTL: $(call equivalence,LEVEL,ODB_OR_NETLIST,OUT_DIR)
equivalence = EQ_THREADS=4 tools/eqcheck.sh $(1) $(2) $(3)

# Scripts of the equivalence steps, for the stamps of the stages that run them
EQUIVALENCE_SCRIPTS := tools/eqcheck.sh tools/eqcheck_points.py

# Registers whose next state differs between a routed database and another synthesis of the level, by the
# equivalence check: $(call differing_registers,LEVEL,ODB,SYNTH_NETLIST,OUT_DIR,LIST)
differing_registers = EQ_SYNTH_NETLIST=$(3) EQ_THREADS=4 tools/eqcheck.sh $(1) $(2) $(4) > $(4).log 2>&1; \
  python3 tools/eqcheck_points.py $(4)/synth_netlist.json $(5) || { tail -5 $(4).log; exit 1; }

# ---------------------------------------------------------------- layout scripts

# Run a script on the layout tool: $(call layout_script,SCRIPT,LOG)
layout_script = $(LAYOUT) -exit -no_init -threads $(THREADS) $(PROJECT_DIR)/$(1) > $(2) 2>&1 \
  || { tail -30 $(2); exit 1; }
