# Amesbury-SEM build

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export PROJECT_DIR FLOW_HOME

include $(PROJECT_DIR)/tools/tools.mk

.PHONY: all ci ci-function-ctx_engine ci-function-amesbury_sem ci-layout ci-flow ci-equivalence ci-early synth floorplan place picture check FORCE
.PHONY: ctx_engine-synth ctx_engine-floorplan ctx_engine-place ctx_engine-picture ctx_engine-check ctx_engine-abstract
.PHONY: amesbury_sem-synth amesbury_sem-floorplan amesbury_sem-place amesbury_sem-picture amesbury_sem-check

all: place
synth: ctx_engine-synth amesbury_sem-synth
floorplan: ctx_engine-floorplan amesbury_sem-floorplan
place: ctx_engine-place amesbury_sem-place
picture: ctx_engine-picture amesbury_sem-picture
check: ctx_engine-check amesbury_sem-check

# Checks of every landing, in three parallel streams
ci:
	$(MAKE) --no-print-directory -j 3 ci-function-ctx_engine ci-function-amesbury_sem ci-layout
	@echo "ci: all checks passed"

# Bench and design description at both levels; mutants at the top, whose draw spans both levels' RTL
ci-function-ctx_engine:
	signoff run signoff/ctx_engine.toml --only lock,design,bench -j 3 --out build/signoff/ci-function-ctx_engine
ci-function-amesbury_sem:
	signoff run signoff/amesbury_sem.toml --only lock,design,bench,mutants -j 6 --out build/signoff/ci-function-amesbury_sem

# Partition layout, its equivalence, and the constraints of both levels
ci-layout: ci-flow
	$(MAKE) --no-print-directory ci-equivalence ci-early

# Partition through placement, and its floorplan check
ci-flow: ctx_engine-place ctx_engine-check

# The placed partition's netlist against its RTL
ci-equivalence: ctx_engine-place
	$(call equivalence,ctx_engine,$(call results,ctx_engine)/3_place.odb,build/eq/ctx_engine)

# Constraints and taps of the placed partition, and of the synthesized top
ci-early: ctx_engine-place amesbury_sem-synth
	signoff run signoff/ctx_engine.toml --early build/ctx_engine/place.def -j 4 --out build/signoff/ci-early-ctx_engine
	signoff run signoff/amesbury_sem.toml --early build/amesbury_sem/synth/amesbury_sem.v -j 4 --out build/signoff/ci-early-amesbury_sem

# Redo a stage only when the content of its inputs changes
stamp = @mkdir -p $(@D); sha256sum $(1) | sha256sum > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

# Results of the stock flow for a level
results = $(PROJECT_DIR)/build/$(1)/orfs/results/asap7/$(1)/base

# Layout views for pictures and checks
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CTX_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
TOP_LEFS := $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  build/ctx_engine/ctx_engine.lef

COMMON_FLOW := $(wildcard flow/common/*.tcl)

# ---------------------------------------------------------------- ctx_engine

CTX := build/ctx_engine
CTX_RTL := rtl/common/sem_pkg.sv $(filter-out rtl/common/sem_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/ctx_engine/*.sv))

$(CTX)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(addprefix $(PROJECT_DIR)/,$(CTX_RTL)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CTX)/synth.hash: $(CTX)/files.f FORCE
	$(call stamp,$(CTX_RTL) $(CTX)/files.f tools/synth.tcl constraints/ctx_engine.flow.sdc)

$(CTX)/synth/ctx_engine.v: $(CTX)/synth.hash
	@echo "ctx_engine: synthesis"
	@mkdir -p $(@D)
	$(call synthesize,ctx_engine,$(PROJECT_DIR)/$(CTX)/files.f,$(PROJECT_DIR)/constraints/ctx_engine.flow.sdc,$(PROJECT_DIR)/$(CTX)/synth)
	@grep -h "FLOW-040" $(CTX)/synth/synth.log

ctx_engine-synth: $(CTX)/synth/ctx_engine.v

$(CTX)/floorplan.hash: $(CTX)/synth/ctx_engine.v FORCE
	$(call stamp,$(CTX)/synth/ctx_engine.v constraints/ctx_engine.flow.sdc flow/ctx_engine/config.mk flow/ctx_engine/floorplan.tcl flow/common/scan_swap.tcl flow/common/pdn_partition.tcl)

$(CTX)/floorplan.def: $(CTX)/floorplan.hash
	@echo "ctx_engine: floorplan, banks, taps, power grid, scan swap"
	@mkdir -p $(call results,ctx_engine)
	cp $(CTX)/synth/ctx_engine.v $(call results,ctx_engine)/1_2_yosys.v
	cp constraints/ctx_engine.flow.sdc $(call results,ctx_engine)/1_2_yosys.sdc
	$(call flow_steps,ctx_engine,1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 2_floorplan 2_floorplan.sdc)
	$(call write_def,$(call results,ctx_engine)/2_floorplan.odb,$(PROJECT_DIR)/$@)

ctx_engine-floorplan: $(CTX)/floorplan.def

$(CTX)/place.hash: $(CTX)/floorplan.def FORCE
	$(call stamp,$(CTX)/floorplan.def constraints/ctx_engine.flow.sdc flow/ctx_engine/config.mk flow/ctx_engine/pins.tcl flow/common/scan_stitch.tcl)

$(CTX)/place.def: $(CTX)/place.hash
	@echo "ctx_engine: global placement, scan stitch, pins, repair, detailed placement"
	$(call flow_steps,ctx_engine,3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp)
	$(call write_def,$(call results,ctx_engine)/3_3_place_gp.odb,$(PROJECT_DIR)/$(CTX)/global_place.def)
	$(call flow_steps,ctx_engine,3_4_place_resized 3_5_place_dp 3_place 3_place.sdc)
	$(call write_def,$(call results,ctx_engine)/3_place.odb,$(PROJECT_DIR)/$@)

ctx_engine-place: $(CTX)/place.def

$(CTX)/place.png: $(CTX)/place.def
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(CTX_LEFS)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/picture.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }

ctx_engine-picture: $(CTX)/place.png

ctx_engine-check: $(CTX)/place.def
	LEVEL=ctx_engine CHECK_DEF=$< CHECK_LEFS="$(KIT_LEFS) $(CTX_LEFS)" CHECK_CONFIG=flow/ctx_engine/config.mk \
	  openroad -no_init -exit flow/common/check_floorplan.tcl

# ---------------------------------------------------------------- amesbury_sem

TOP := build/amesbury_sem
TOP_RTL := rtl/common/sem_pkg.sv $(filter-out rtl/common/sem_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/ctx_engine/ctx_engine.sv rtl/top/*.sv))

$(TOP)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(addprefix $(PROJECT_DIR)/,$(TOP_RTL)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP)/synth.hash: $(TOP)/files.f $(CTX)/ctx_engine.lef FORCE
	$(call stamp,$(TOP_RTL) $(TOP)/files.f tools/synth.tcl constraints/amesbury_sem.flow.sdc $(CTX)/ctx_engine.lib)

$(TOP)/synth/amesbury_sem.v: $(TOP)/synth.hash
	@echo "amesbury_sem: synthesis, ctx_engine kept as a macro"
	@mkdir -p $(@D)
	$(call synthesize,amesbury_sem,$(PROJECT_DIR)/$(TOP)/files.f,$(PROJECT_DIR)/constraints/amesbury_sem.flow.sdc,$(PROJECT_DIR)/$(TOP)/synth,ctx_engine,$(PROJECT_DIR)/$(CTX)/ctx_engine.lib)
	@grep -h "FLOW-040" $(TOP)/synth/synth.log

amesbury_sem-synth: $(TOP)/synth/amesbury_sem.v

# Partition abstract from the placed partition
$(CTX)/ctx_engine.lef: $(CTX)/place.def
	@echo "ctx_engine: abstract from the placed partition"
	$(call flow_make,ctx_engine) ABSTRACT_SOURCE=3_place do-generate_abstract > $(CTX)/abstract.log 2>&1 || { tail -30 $(CTX)/abstract.log; exit 1; }
	cp $(call results,ctx_engine)/ctx_engine.lef $(CTX)/ctx_engine.lef
	cp $(call results,ctx_engine)/ctx_engine_typ.lib $(CTX)/ctx_engine.lib

ctx_engine-abstract: $(CTX)/ctx_engine.lef

$(TOP)/floorplan.hash: $(TOP)/synth/amesbury_sem.v $(CTX)/ctx_engine.lef FORCE
	$(call stamp,$(TOP)/synth/amesbury_sem.v $(CTX)/ctx_engine.lef $(CTX)/ctx_engine.lib constraints/amesbury_sem.flow.sdc flow/amesbury_sem/config.mk flow/amesbury_sem/floorplan.tcl flow/common/scan_swap.tcl flow/common/pdn_top.tcl)

$(TOP)/floorplan.def: $(TOP)/floorplan.hash
	@echo "amesbury_sem: floorplan, partitions, macros, taps, power grid, scan swap"
	@mkdir -p $(call results,amesbury_sem)
	cp $(TOP)/synth/amesbury_sem.v $(call results,amesbury_sem)/1_2_yosys.v
	cp constraints/amesbury_sem.flow.sdc $(call results,amesbury_sem)/1_2_yosys.sdc
	$(call flow_steps,amesbury_sem,1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 2_floorplan 2_floorplan.sdc)
	$(call write_def,$(call results,amesbury_sem)/2_floorplan.odb,$(PROJECT_DIR)/$@)

amesbury_sem-floorplan: $(TOP)/floorplan.def

$(TOP)/place.hash: $(TOP)/floorplan.def FORCE
	$(call stamp,$(TOP)/floorplan.def constraints/amesbury_sem.flow.sdc flow/amesbury_sem/config.mk flow/amesbury_sem/pins.tcl flow/common/scan_stitch.tcl)

$(TOP)/place.def: $(TOP)/place.hash
	@echo "amesbury_sem: global placement, scan stitch, pins, repair, detailed placement"
	$(call flow_steps,amesbury_sem,3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp)
	$(call write_def,$(call results,amesbury_sem)/3_3_place_gp.odb,$(PROJECT_DIR)/$(TOP)/global_place.def)
	$(call flow_steps,amesbury_sem,3_4_place_resized 3_5_place_dp 3_place 3_place.sdc)
	$(call write_def,$(call results,amesbury_sem)/3_place.odb,$(PROJECT_DIR)/$@)

amesbury_sem-place: $(TOP)/place.def

$(TOP)/place.png: $(TOP)/place.def
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(TOP_LEFS)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/picture.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }

amesbury_sem-picture: $(TOP)/place.png

amesbury_sem-check: $(TOP)/place.def
	LEVEL=amesbury_sem CHECK_DEF=$< CHECK_LEFS="$(KIT_LEFS) $(TOP_LEFS)" CHECK_CONFIG=flow/amesbury_sem/config.mk \
	  openroad -no_init -exit flow/common/check_floorplan.tcl

FORCE:

# ---------------------------------------------------------------- checks

# Own checks of what sign-off does not measure, on the routed databases once they exist, else the placed ones
include $(PROJECT_DIR)/tools/checks.mk

.PHONY: checks checks-scan checks-xcheck checks-latency checks-flat checks-budgets checks-figures

CHECKS := build/checks
checks_stage = $(if $(wildcard $(call results,$(1))/6_final.odb),6_final,3_place)
CTX_STAGE := $(call checks_stage,ctx_engine)
TOP_STAGE := $(call checks_stage,amesbury_sem)
CTX_NETLIST := $(CHECKS)/ctx_engine.$(CTX_STAGE).v
TOP_NETLIST := $(CHECKS)/amesbury_sem.$(TOP_STAGE).v
CELL_MODELS := $(CHECKS)/cells/asap7_cells.v
MACRO_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_2048x39.sv tb/models/fakeram_256x64.sv
CHECKS_CTX_SPEF_slow ?= build/ctx_engine/ctx_engine_slow.spef
CHECKS_CTX_SPEF_fast ?= build/ctx_engine/ctx_engine_fast.spef
CHECKS_TOP_SPEF_slow ?= $(call results,amesbury_sem)/6_final.spef
CHECKS_TOP_SPEF_fast ?= $(call results,amesbury_sem)/6_final.spef

checks: checks-scan checks-xcheck checks-latency checks-flat checks-budgets checks-figures
	@echo "checks: all passed"

# Netlist of a level's database
$(CTX_NETLIST): $(call results,ctx_engine)/$(CTX_STAGE).odb
	@mkdir -p $(@D)
	$(call checks_netlist,$<,$(PROJECT_DIR)/$@)
$(TOP_NETLIST): $(call results,amesbury_sem)/$(TOP_STAGE).odb
	@mkdir -p $(@D)
	$(call checks_netlist,$<,$(PROJECT_DIR)/$@)

$(CELL_MODELS): checks/common/cell_models.py
	python3 checks/common/cell_models.py --out $@

# Shift a pattern through every chain of both levels
checks-scan: $(CTX_NETLIST) $(TOP_NETLIST) $(CELL_MODELS)
	@echo "checks-scan: partition $(CTX_STAGE), top $(TOP_STAGE)"
	python3 checks/scan/chains.py --netlist $(CTX_NETLIST) --top ctx_engine --out $(CHECKS)/scan/ctx_engine.args
	$(call checks_simulate,$(CELL_MODELS) tb/models/fakeram_256x128.sv $(CTX_NETLIST) checks/scan/scan_shift_tb.sv \
	  --top scan_shift_tb -f $(CHECKS)/scan/ctx_engine.args,$(CHECKS)/scan/ctx_engine.log)
	python3 checks/scan/chains.py --netlist $(TOP_NETLIST) $(CTX_NETLIST) --top amesbury_sem --out $(CHECKS)/scan/amesbury_sem.args
	$(call checks_simulate,$(CELL_MODELS) $(MACRO_MODELS) $(CTX_NETLIST) $(TOP_NETLIST) checks/scan/scan_shift_tb.sv \
	  -DSCAN_TOP --top scan_shift_tb -f $(CHECKS)/scan/amesbury_sem.args,$(CHECKS)/scan/amesbury_sem.log)
	@grep -q "PASS" $(CHECKS)/scan/ctx_engine.log && grep -q "PASS" $(CHECKS)/scan/amesbury_sem.log && echo "checks-scan: PASS"

# No control output unknown after reset and the sweeps, on the netlists
checks-xcheck: $(CTX_NETLIST) $(TOP_NETLIST) $(CELL_MODELS)
	@echo "checks-xcheck: netlists, partition $(CTX_STAGE), top $(TOP_STAGE)"
	@mkdir -p $(CHECKS)/netlist_sim
	$(call checks_simulate,$(CELL_MODELS) $(MACRO_MODELS) $(CTX_NETLIST) $(TOP_NETLIST) checks/netlist_sim/top_netlist_tb.sv \
	  --top top_netlist_tb +test=xcheck,$(CHECKS)/netlist_sim/xcheck.log)
	@grep -q "xcheck: PASS" $(CHECKS)/netlist_sim/xcheck.log && echo "checks-xcheck: PASS"

# Lookup round trip and capture bus latency, on the netlists
checks-latency: $(CTX_NETLIST) $(TOP_NETLIST) $(CELL_MODELS)
	@echo "checks-latency: netlists, partition $(CTX_STAGE), top $(TOP_STAGE)"
	@mkdir -p $(CHECKS)/netlist_sim
	$(call checks_simulate,$(CELL_MODELS) $(MACRO_MODELS) $(CTX_NETLIST) $(TOP_NETLIST) checks/netlist_sim/top_netlist_tb.sv \
	  --top top_netlist_tb +test=latency,$(CHECKS)/netlist_sim/latency.log)
	@grep -q "latency: PASS" $(CHECKS)/netlist_sim/latency.log && echo "checks-latency: PASS"

# Flat setup and hold of both levels, with parasitics once both are routed
checks_parasitics = $(if $(filter 6_final6_final,$(CTX_STAGE)$(TOP_STAGE)),$(CHECKS_TOP_SPEF_$(1)) $(CHECKS_CTX_SPEF_$(1)),none)
flat_session = export FLAT_STAGES="partition $(CTX_STAGE), top $(TOP_STAGE)" FLAT_JUDGE=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_CTX_NETLIST=$(CTX_NETLIST) \
  FLAT_SDC=$(or $(FLAT_SDC_OVERRIDE),constraints/amesbury_sem.$(2).sdc) FLAT_BUDGETS=$(or $(FLAT_BUDGETS_OVERRIDE),$(CHECKS)/timing/budgets.tcl) FLAT_KIT=$(PLATFORM_DIR) \
  FLAT_PARASITICS="$(call checks_parasitics,$(3))"; $(call checks_flat,$(CHECKS)/timing/$(1)_$(2)_$(3).log)

$(CHECKS)/timing/budgets.tcl: signoff/ctx_engine.toml checks/timing/budgets.py
	@mkdir -p $(@D)
	python3 checks/timing/budgets.py --config $< --mode func --out $@

checks-flat: $(CTX_NETLIST) $(TOP_NETLIST) $(CHECKS)/timing/budgets.tcl
	@echo "checks-flat: partition $(CTX_STAGE), top $(TOP_STAGE)"
	@failed=0; for mode in func shift; do for corner in slow fast; do \
	  $(MAKE) --no-print-directory checks-flat-session JUDGE=slack MODE=$$mode CORNER=$$corner || failed=1; \
	done; done; \
	if [ $$failed -eq 0 ]; then echo "checks-flat: PASS"; else echo "checks-flat: FAIL"; exit 1; fi

# Partition port budgets, skew and insertion at the port registers, in all four placements
checks-budgets: $(CTX_NETLIST) $(TOP_NETLIST) $(CHECKS)/timing/budgets.tcl
	@echo "checks-budgets: partition $(CTX_STAGE), top $(TOP_STAGE)"
	@failed=0; for corner in slow fast; do \
	  $(MAKE) --no-print-directory checks-flat-session JUDGE=budgets MODE=func CORNER=$$corner || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "checks-budgets: PASS"; else echo "checks-budgets: FAIL"; exit 1; fi

.PHONY: checks-flat-session
checks-flat-session: $(CTX_NETLIST) $(TOP_NETLIST) $(CHECKS)/timing/budgets.tcl
	@mkdir -p $(CHECKS)/timing
	@$(call flat_session,$(JUDGE),$(MODE),$(CORNER))

# Utilization, channels, SLVT share and the drop of both levels, from the routed layouts
CHECKS_FIGURE_DEF ?= final
checks-figures:
	@mkdir -p $(CHECKS)/figures
	@failed=0; \
	export FIG_LEVEL=ctx_engine FIG_DEF=$(CTX)/$(CHECKS_FIGURE_DEF).def FIG_LEFS="$(KIT_LEFS) $(CTX_LEFS)"; \
	  $(call checks_layout,$(CHECKS)/figures/ctx_engine.log) || failed=1; \
	export FIG_LEVEL=amesbury_sem FIG_DEF=$(TOP)/$(CHECKS_FIGURE_DEF).def FIG_LEFS="$(KIT_LEFS) $(TOP_LEFS)"; \
	  $(call checks_layout,$(CHECKS)/figures/amesbury_sem.log) || failed=1; \
	python3 checks/figures/ir_sum.py --report build/signoff/ctx_engine/report.json build/signoff/amesbury_sem/report.json || failed=1; \
	if [ $$failed -eq 0 ]; then echo "checks-figures: PASS"; else echo "checks-figures: FAIL"; exit 1; fi

FORCE:
