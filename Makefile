# Amesbury-SEM build

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export PROJECT_DIR FLOW_HOME

# Speed grades by their clk_core period in ps
# Each level is laid out once, at 900 MHz, and signed off at both grades. The constraints take the period
# from CLK_CORE_PERIOD: the flow's stages get FLOW_PERIOD, the own checks the period of GRADE.
FLOW_PERIOD := 1111
PERIOD_830 := 1205
PERIOD_900 := 1111
GRADES := 830 900
GRADE ?= 900
ifeq ($(PERIOD_$(GRADE)),)
$(error GRADE must be one of $(GRADES), not '$(GRADE)')
endif
export CLK_CORE_PERIOD := $(PERIOD_$(GRADE))
export FLOW_PERIOD

# Configurations of each grade: sign-off's name for each level
config_830 = $(1)
config_900 = $(1)_900

# Parallel jobs of the sign-off command at each level
CTX_SIGNOFF_JOBS ?= 4
TOP_SIGNOFF_JOBS ?= 4

include $(PROJECT_DIR)/tools/tools.mk

.PHONY: all ci ci-function-ctx_engine ci-function-amesbury_sem ci-function-900 ci-layout ci-flow ci-equivalence ci-early synth floorplan place picture check FORCE
.PHONY: ctx_engine-synth ctx_engine-floorplan ctx_engine-place ctx_engine-picture ctx_engine-check ctx_engine-abstract
.PHONY: amesbury_sem-synth amesbury_sem-floorplan amesbury_sem-place amesbury_sem-picture amesbury_sem-check
.PHONY: amesbury_sem-cts amesbury_sem-grt amesbury_sem-route amesbury_sem-final amesbury_sem-gds amesbury_sem-layout-picture
.PHONY: amesbury_sem-bumps amesbury_sem-signoff amesbury_sem-views

all: place
synth: ctx_engine-synth amesbury_sem-synth
floorplan: ctx_engine-floorplan amesbury_sem-floorplan
place: ctx_engine-place amesbury_sem-place
picture: ctx_engine-picture amesbury_sem-picture
check: ctx_engine-check amesbury_sem-check

# Checks of every landing, in three parallel streams
ci:
	$(MAKE) --no-print-directory -j 4 ci-function-ctx_engine ci-function-amesbury_sem ci-function-900 ci-layout
	@echo "ci: all checks passed"

# Bench and design description at both levels; coverage and mutants at the top, which span both levels' RTL
ci-function-ctx_engine:
	signoff run signoff/ctx_engine.toml --only lock,design,bench -j 3 --out build/signoff/ci-function-ctx_engine
ci-function-amesbury_sem:
	signoff run signoff/amesbury_sem.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-function-amesbury_sem

# The 900 MHz design descriptions as generated, then lock, design and bench of both levels at 900 MHz
ci-function-900: designs-check
	signoff run signoff/ctx_engine_900.toml --only lock,design,bench -j 3 --out build/signoff/ci-function-ctx_engine_900
	signoff run signoff/amesbury_sem_900.toml --only lock,design,bench -j 3 --out build/signoff/ci-function-amesbury_sem_900

# Design descriptions of the 900 MHz grade, written from those at 830.08 MHz
.PHONY: designs designs-check
designs:
	python3 designs/speed_grade.py --base designs/ctx_engine.json --period-ns 1.111 --output designs/ctx_engine_900.json
	python3 designs/speed_grade.py --base designs/amesbury_sem.json --period-ns 1.111 --output designs/amesbury_sem_900.json
designs-check:
	python3 designs/speed_grade.py --base designs/ctx_engine.json --period-ns 1.111 --output designs/ctx_engine_900.json --check
	python3 designs/speed_grade.py --base designs/amesbury_sem.json --period-ns 1.111 --output designs/amesbury_sem_900.json --check

# Partition layout, its equivalence, and the constraints of both levels
ci-layout: ci-flow
	$(MAKE) --no-print-directory ci-equivalence ci-early

# Partition through placement, and its floorplan check
ci-flow: ctx_engine-place ctx_engine-check

# The placed partition's netlist against its RTL
ci-equivalence: ctx_engine-place
	$(call equivalence,ctx_engine,$(call results,ctx_engine)/3_place.odb,build/eq/ctx_engine)

# Constraints and taps of the placed partition, and of the synthesized top, at both grades
ci-early: ctx_engine-place amesbury_sem-synth
	signoff run signoff/ctx_engine_900.toml --early build/ctx_engine/place.def -j 4 --out build/signoff/ci-early-ctx_engine_900
	signoff run signoff/ctx_engine.toml --early build/ctx_engine/place.def -j 4 --out build/signoff/ci-early-ctx_engine
	signoff run signoff/amesbury_sem_900.toml --early build/amesbury_sem/synth/amesbury_sem.v -j 4 --out build/signoff/ci-early-amesbury_sem_900
	signoff run signoff/amesbury_sem.toml --early build/amesbury_sem/synth/amesbury_sem.v -j 4 --out build/signoff/ci-early-amesbury_sem

# Redo a stage only when the content of its inputs changes
# Each recipe writes a temporary file of its own (named by its shell's process), so that two makes that
# reach the same stamp at once do not take each other's file.
stamp = @mkdir -p $(@D); { sha256sum $(1); echo "periods $(FLOW_PERIOD) $(SYNTH_PERIOD)"; } | sha256sum > $@.new.$$$$; \
  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "$@: inputs changed"; fi

# Results of the stock flow for a level
results = $(PROJECT_DIR)/build/$(1)/orfs/results/asap7/$(1)/base

# Views of each level for integration, a folder a level; the top's flow, sign-off and checks read the
# partition's views from its folder
HANDOFF := build/handoff
CTX_VIEWS := $(HANDOFF)/ctx_engine

# Layout views for pictures and checks
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CTX_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
TOP_LEFS := $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(CTX_VIEWS)/ctx_engine.lef

COMMON_FLOW := $(wildcard flow/common/*.tcl)

# ---------------------------------------------------------------- ctx_engine

CTX := build/ctx_engine
CTX_RTL := rtl/common/sem_pkg.sv $(filter-out rtl/common/sem_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/ctx_engine/*.sv))

$(CTX)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(addprefix $(PROJECT_DIR)/,$(CTX_RTL)) > $@.new.$$$$; \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(CTX)/synth.hash: $(CTX)/files.f FORCE
	$(call stamp,$(CTX_RTL) $(CTX)/files.f tools/synth.tcl constraints/ctx_engine.flow.sdc)

$(CTX)/synth/ctx_engine.v: $(CTX)/synth.hash
	@echo "ctx_engine: synthesis"
	@mkdir -p $(@D)
	$(call synthesize,ctx_engine,$(PROJECT_DIR)/$(CTX)/files.f,$(PROJECT_DIR)/constraints/ctx_engine.flow.sdc,$(PROJECT_DIR)/$(CTX)/synth)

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
	$(call stamp,$(CTX)/floorplan.def constraints/ctx_engine.flow.sdc flow/ctx_engine/config.mk flow/ctx_engine/pins.tcl flow/ctx_engine/pin_places.tcl flow/common/scan_stitch.tcl)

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

.PHONY: ctx_engine-cts ctx_engine-route ctx_engine-final ctx_engine-gds ctx_engine-views ctx_engine-signoff
.PHONY: ctx_engine-layout-picture

$(CTX)/cts.hash: $(CTX)/place.def FORCE
	$(call stamp,$(CTX)/place.def constraints/ctx_engine.flow.sdc flow/ctx_engine/config.mk flow/common/cts.tcl flow/common/post_cts.tcl flow/common/scan_reorder.tcl tools/timing.tcl)

$(CTX)/cts.def: $(CTX)/cts.hash
	@echo "ctx_engine: clock tree, banks on the register tree, timing repair"
	$(call flow_steps,ctx_engine,4_1_cts 4_cts)
	$(call write_def,$(call results,ctx_engine)/4_cts.odb,$(PROJECT_DIR)/$@)

ctx_engine-cts: $(CTX)/cts.def

$(CTX)/route.hash: $(CTX)/cts.def FORCE
	$(call stamp,$(CTX)/cts.def flow/ctx_engine/config.mk tools/timing.tcl flow/common/post_route.tcl flow/common/route_eco.tcl flow/common/hold_trim.tcl flow/common/extract.tcl)

$(CTX)/route.def: $(CTX)/route.hash
	@echo "ctx_engine: global route and repair, detailed route, fill cells"
	$(call flow_steps,ctx_engine,5_1_grt)
	$(call write_def,$(call results,ctx_engine)/5_1_grt.odb,$(PROJECT_DIR)/$(CTX)/global_route.def)
	$(call flow_steps,ctx_engine,5_2_route 5_3_fillcell 5_route 5_route.sdc)
	$(call write_def,$(call results,ctx_engine)/5_route.odb,$(PROJECT_DIR)/$@)

ctx_engine-route: $(CTX)/route.def

$(CTX)/final.hash: $(CTX)/route.def FORCE
	$(call stamp,$(CTX)/route.def flow/ctx_engine/config.mk flow/common/final.tcl)

$(CTX)/final.def: $(CTX)/final.hash
	@echo "ctx_engine: final database, extraction, report by corner, antennas"
	$(call flow_steps,ctx_engine,6_1_fill 6_1_fill.sdc 6_final.sdc 6_report)
	cp $(call results,ctx_engine)/6_final.def $@
	cp $(call results,ctx_engine)/6_final.v $(CTX)/final.v

ctx_engine-final: $(CTX)/final.def doc/images/ctx_engine_layout.png

# Stream the final layout with the kit's cells; each pin's metal lies under its pin shape and label
$(CTX)/final.gds: $(CTX)/final.def
	@echo "ctx_engine: GDS merged with the kit's cells"
	$(call flow_steps,ctx_engine,gds)
	cp $(call results,ctx_engine)/6_final.gds $@

ctx_engine-gds: $(CTX)/final.gds

# Libraries of each corner for the timing views
corner_libs = $(foreach vt,L R SL,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(foreach group,AO OA SIMPLE,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_$(1)_nldm_211120.lib.gz) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Write one corner's abstract, timing view and parasitics of a level:
# $(call level_views,LEVEL,CORNER,LIBRARY_CORNER,EXTRA_LIBRARIES[,ODB])
level_views = CLK_CORE_PERIOD=$(FLOW_PERIOD) VIEW_CORNER=$(2) VIEW_LIBS="$(call corner_libs,$(3)) $(4)" VIEW_ODB=$(or $(5),$(call results,$(1))/6_final.odb) \
  VIEW_SDC=build/$(1)/views.sdc VIEW_DIR=build/$(1)/views RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  $(call layout_script,flow/common/views.tcl,build/$(1)/views/$(2).log)

$(CTX)/views.hash: $(CTX)/final.def FORCE
	$(call stamp,$(CTX)/final.def constraints/ctx_engine.flow.sdc flow/common/views.tcl)

# Write each corner's views in a session of its own, from the constraints without driving cells, into the
# partition's hand-off folder
$(CTX)/handoff_views.done: $(CTX)/views.hash
	@echo "ctx_engine: abstract, timing views and parasitics by corner"
	grep -v "^set_driving_cell" constraints/ctx_engine.flow.sdc > $(CTX)/views.sdc
	@mkdir -p $(CTX)/views $(CTX_VIEWS)
	$(call level_views,ctx_engine,slow,SS)
	$(call level_views,ctx_engine,fast,FF)
	$(call level_views,ctx_engine,typical,TT)
	cp $(CTX)/views/ctx_engine.lef $(CTX_VIEWS)/
	cp $(foreach corner,slow fast typical,$(CTX)/views/ctx_engine_$(corner).lib $(CTX)/views/ctx_engine_$(corner).insertion) $(CTX_VIEWS)/
	mv $(foreach corner,slow fast typical,$(CTX)/views/ctx_engine_$(corner).spef) $(CTX_VIEWS)/
	touch $@

# Layout, routed netlist, constraints by mode and port windows beside the views
$(CTX_VIEWS)/ctx_engine.gds: $(CTX)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(CTX_VIEWS)/ctx_engine.v: $(CTX)/final.def
	@mkdir -p $(@D)
	cp $(CTX)/final.v $@

# Constraints of a grade for integration, with the period written in: $(call grade_sdc,SOURCE,GRADE,TARGET)
grade_sdc = sed 's/^set clk_core_period .*/set clk_core_period $(PERIOD_$(2))/' $(1) > $(3); \
  grep -q "^set clk_core_period $(PERIOD_$(2))$$" $(3) || { echo "FAIL: no period line in $(1)"; exit 1; }

CTX_GRADE_VIEWS := $(foreach grade,$(GRADES),$(foreach mode,func shift,$(CTX_VIEWS)/ctx_engine_$(grade).$(mode).sdc) \
  $(CTX_VIEWS)/ctx_engine_$(grade).port_windows.csv)
$(CTX_VIEWS)/ctx_engine_%.func.sdc: constraints/ctx_engine.func.sdc
	@mkdir -p $(@D)
	$(call grade_sdc,$<,$*,$@)
# The partition's shift constraints have no period of the grade, so each grade gets a plain copy
$(CTX_VIEWS)/ctx_engine_%.shift.sdc: constraints/ctx_engine.shift.sdc
	@mkdir -p $(@D)
	cp $< $@
$(CTX_VIEWS)/ctx_engine_%.port_windows.csv: signoff/ctx_engine_common.toml signoff/ctx_engine.limits.toml \
  signoff/ctx_engine_900.limits.toml flow/handoff/port_windows.py
	@mkdir -p $(@D)
	python3 flow/handoff/port_windows.py --config signoff/$(call config_$*,ctx_engine).toml --csv $@

CTX_HANDOFF := $(CTX)/handoff_views.done $(addprefix $(CTX_VIEWS)/,ctx_engine.gds ctx_engine.v) $(CTX_GRADE_VIEWS)
ctx_engine-views: $(CTX_HANDOFF)

# Picture of the routed layout
doc/images/ctx_engine_layout.png: $(CTX)/final.def flow/common/layout_picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(CTX_LEFS)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/layout_picture.tcl > $(CTX)/layout_picture.log 2>&1 || { tail $(CTX)/layout_picture.log; exit 1; }

ctx_engine-layout-picture: doc/images/ctx_engine_layout.png

# Whole sign-off of the partition
ctx_engine-signoff: $(CTX)/final.def $(CTX)/final.gds $(CTX)/handoff_views.done
	signoff run signoff/ctx_engine.toml -j $(CTX_SIGNOFF_JOBS) --out build/signoff/ctx_engine

# ---------------------------------------------------------------- amesbury_sem

TOP := build/amesbury_sem
# Partition timing views from its hand-off folder
TOP_VIEWS = $(CTX_VIEWS)/ctx_engine_slow.lib $(CTX_VIEWS)/ctx_engine_fast.lib
TOP_RTL := rtl/common/sem_pkg.sv $(filter-out rtl/common/sem_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/ctx_engine/ctx_engine.sv rtl/top/*.sv))

$(TOP)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(addprefix $(PROJECT_DIR)/,$(TOP_RTL)) > $@.new.$$$$; \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(TOP)/synth.hash: $(TOP)/files.f $(CTX)/handoff_views.done FORCE
	$(call stamp,$(TOP_RTL) $(TOP)/files.f tools/synth.tcl constraints/amesbury_sem.flow.sdc $(CTX_VIEWS)/ctx_engine_slow.lib)

# Synthesize the top at the 830.08 MHz period
# At 1,111 ps synthesis maps about 390 more cells (24,718 against 24,331) for paths that the layout meets
# with over 100 ps to spare, and the placed cells of the whole design have a ceiling.
$(TOP)/synth.hash $(TOP)/synth/amesbury_sem.v: private SYNTH_PERIOD := $(PERIOD_830)
$(TOP)/synth/amesbury_sem.v: $(TOP)/synth.hash
	@echo "amesbury_sem: synthesis, ctx_engine kept as a macro"
	@mkdir -p $(@D)
	$(call synthesize,amesbury_sem,$(PROJECT_DIR)/$(TOP)/files.f,$(PROJECT_DIR)/constraints/amesbury_sem.flow.sdc,$(PROJECT_DIR)/$(TOP)/synth,ctx_engine,$(PROJECT_DIR)/$(CTX_VIEWS)/ctx_engine_slow.lib)

amesbury_sem-synth: $(TOP)/synth/amesbury_sem.v

# Partition abstract and timing views from the final layout, which the top's synthesis reads
ctx_engine-abstract: $(CTX)/handoff_views.done

$(TOP)/floorplan.hash: $(TOP)/synth/amesbury_sem.v $(CTX)/handoff_views.done FORCE
	$(call stamp,$(TOP)/synth/amesbury_sem.v $(CTX_VIEWS)/ctx_engine.lef $(TOP_VIEWS) constraints/amesbury_sem.flow.sdc flow/amesbury_sem/config.mk flow/amesbury_sem/floorplan.tcl flow/common/scan_swap.tcl flow/common/pdn_top.tcl flow/amesbury_sem/post_pdn.tcl)

$(TOP)/floorplan.def: $(TOP)/floorplan.hash
	@echo "amesbury_sem: floorplan, partitions, macros, taps, power grid, scan swap"
	@mkdir -p $(call results,amesbury_sem)
	cp $(TOP)/synth/amesbury_sem.v $(call results,amesbury_sem)/1_2_yosys.v
	cp constraints/amesbury_sem.flow.sdc $(call results,amesbury_sem)/1_2_yosys.sdc
	$(call flow_steps,amesbury_sem,1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 2_floorplan 2_floorplan.sdc)
	$(call write_def,$(call results,amesbury_sem)/2_floorplan.odb,$(PROJECT_DIR)/$@)

amesbury_sem-floorplan: $(TOP)/floorplan.def

$(TOP)/place.hash: $(TOP)/floorplan.def FORCE
	$(call stamp,$(TOP)/floorplan.def constraints/amesbury_sem.flow.sdc flow/amesbury_sem/config.mk flow/amesbury_sem/pins.tcl flow/amesbury_sem/pin_places.tcl flow/amesbury_sem/corridor.tcl tools/net_layers.tcl flow/common/scan_stitch.tcl)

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

$(TOP)/cts.hash: $(TOP)/place.def FORCE
	$(call stamp,$(TOP)/place.def $(TOP_VIEWS) $(CTX_VIEWS)/ctx_engine_slow.insertion constraints/amesbury_sem.flow.sdc flow/amesbury_sem/config.mk flow/amesbury_sem/pre_cts.tcl flow/amesbury_sem/post_cts.tcl flow/amesbury_sem/port_clock.tcl flow/common/scan_reorder.tcl tools/timing.tcl)

$(TOP)/cts.def: $(TOP)/cts.hash
	@echo "amesbury_sem: clock tree, memories on the register tree, repair"
	$(call flow_steps,amesbury_sem,4_1_cts 4_cts)
	$(call write_def,$(call results,amesbury_sem)/4_cts.odb,$(PROJECT_DIR)/$@)

amesbury_sem-cts: $(TOP)/cts.def

$(TOP)/grt.hash: $(TOP)/cts.def FORCE
	$(call stamp,$(TOP)/cts.def flow/amesbury_sem/config.mk tools/timing.tcl)

$(TOP)/grt.def: $(TOP)/grt.hash
	@echo "amesbury_sem: global route and repair"
	$(call flow_steps,amesbury_sem,5_1_grt)
	$(call write_def,$(call results,amesbury_sem)/5_1_grt.odb,$(PROJECT_DIR)/$@)

amesbury_sem-grt: $(TOP)/grt.def

$(TOP)/route.hash: $(TOP)/grt.def FORCE
	$(call stamp,$(TOP)/grt.def $(CTX_VIEWS)/ctx_engine_slow.insertion flow/amesbury_sem/config.mk flow/amesbury_sem/post_route.tcl flow/amesbury_sem/port_clock.tcl flow/common/post_route.tcl flow/common/route_eco.tcl flow/common/hold_trim.tcl flow/common/extract.tcl constraints/amesbury_sem.flow.sdc tools/timing.tcl)

$(TOP)/route.def: $(TOP)/route.hash
	@echo "amesbury_sem: detailed route, antennas, hold repair on the routed wires, fill cells"
	$(call flow_steps,amesbury_sem,5_2_route 5_3_fillcell 5_route 5_route.sdc)
	$(call write_def,$(call results,amesbury_sem)/5_route.odb,$(PROJECT_DIR)/$@)

amesbury_sem-route: $(TOP)/route.def

$(TOP)/final.hash: $(TOP)/route.def FORCE
	$(call stamp,$(TOP)/route.def flow/amesbury_sem/config.mk flow/amesbury_sem/pre_final.tcl flow/common/final.tcl)

$(TOP)/final.def: $(TOP)/final.hash
	@echo "amesbury_sem: final database, extraction, reports"
	$(call flow_steps,amesbury_sem,6_1_fill 6_1_fill.sdc 6_final.sdc 6_report)
	$(call write_def,$(call results,amesbury_sem)/6_final.odb,$(PROJECT_DIR)/$@)

amesbury_sem-final: $(TOP)/final.def

# Stream the layout with the partitions' and the kit's cells
$(TOP)/gds.hash: $(TOP)/final.def $(CTX_VIEWS)/ctx_engine.gds FORCE
	$(call stamp,$(TOP)/final.def $(CTX_VIEWS)/ctx_engine.gds)

$(TOP)/final.gds: $(TOP)/gds.hash
	@echo "amesbury_sem: GDS merged with the partitions and the kit's cells"
	$(call flow_steps,amesbury_sem,gds)
	cp $(call results,amesbury_sem)/6_final.gds $@

amesbury_sem-gds: $(TOP)/final.gds

# The top's views also read its memories' and the partition's views of the corner
top_view_libs = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(CTX_VIEWS)/ctx_engine_$(1).lib

$(TOP)/views.hash: $(TOP)/final.def $(CTX)/handoff_views.done FORCE
	$(call stamp,$(TOP)/final.def $(foreach corner,slow fast typical,$(CTX_VIEWS)/ctx_engine_$(corner).lib) constraints/amesbury_sem.flow.sdc flow/common/views.tcl)

# The top's views for integration, each corner in a session of its own, from the constraints without driving cells
$(TOP)/views.done: $(TOP)/views.hash
	@echo "amesbury_sem: abstract, timing views and parasitics by corner"
	grep -v "^set_driving_cell" constraints/amesbury_sem.flow.sdc > $(TOP)/views.sdc
	@mkdir -p $(TOP)/views
	$(call level_views,amesbury_sem,slow,SS,$(call top_view_libs,slow))
	$(call level_views,amesbury_sem,fast,FF,$(call top_view_libs,fast))
	$(call level_views,amesbury_sem,typical,TT,$(call top_view_libs,typical))
	touch $@

amesbury_sem-views: $(TOP)/views.done

# Picture of the routed layout
doc/images/amesbury_sem_layout.png: $(TOP)/final.def flow/common/layout_picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(TOP_LEFS)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/layout_picture.tcl > $(TOP)/layout_picture.log 2>&1 || { tail $(TOP)/layout_picture.log; exit 1; }

amesbury_sem-layout-picture: doc/images/amesbury_sem_layout.png

# Bump feed points on the M9 straps, for the [power] sources of the sign-off configuration
$(TOP)/bumps.toml: $(TOP)/final.def flow/amesbury_sem/bumps.tcl
	BUMP_DEF=$< BUMP_TOML=$@ BUMP_LEFS="$(TOP_LEFS)" \
	  openroad -no_init -exit flow/amesbury_sem/bumps.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }
	@grep "^bumps:" $@.log

amesbury_sem-bumps: $(TOP)/bumps.toml

# The routed top's netlist proved equal to its RTL, through its synthesis
.PHONY: amesbury_sem-equiv
amesbury_sem-equiv: $(TOP)/final.def
	$(call equivalence,amesbury_sem,$(call results,amesbury_sem)/6_final.odb,build/eq/amesbury_sem)

# Whole sign-off of the top, after the partition's own
amesbury_sem-signoff: $(TOP)/final.def $(TOP)/final.gds
	signoff run signoff/amesbury_sem.toml -j $(TOP_SIGNOFF_JOBS) --out build/signoff/amesbury_sem

# ---------------------------------------------------------------- checks

# Own checks of what sign-off does not measure, on the routed databases once they exist, else the placed ones
include $(PROJECT_DIR)/tools/checks.mk

.PHONY: checks checks-scan checks-xcheck checks-latency checks-flat checks-budgets checks-figures checks-cells checks-bench checks-grade-tables

CHECKS := build/checks
# Results of the checks that time a grade
CHECKS_GRADE := $(CHECKS)/grade_$(GRADE)
checks_stage = $(if $(wildcard $(call results,$(1))/6_final.odb),6_final,3_place)
CTX_STAGE := $(call checks_stage,ctx_engine)
CTX_NETLIST := $(CHECKS)/ctx_engine.$(CTX_STAGE).v

# The top that the checks read (its placed database before it is routed)
CHECKS_TOP ?= amesbury_sem
CHECKS_TOP_BUILD := build/$(CHECKS_TOP)
CHECKS_TOP_RESULTS := $(PROJECT_DIR)/$(CHECKS_TOP_BUILD)/orfs/results/asap7/amesbury_sem/base
TOP_STAGE := $(if $(wildcard $(CHECKS_TOP_RESULTS)/6_final.odb),6_final,3_place)
TOP_NETLIST := $(CHECKS)/$(CHECKS_TOP).$(TOP_STAGE).v
CELL_MODELS := $(CHECKS)/cells/asap7_cells.v
MACRO_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_2048x39.sv tb/models/fakeram_256x64.sv
CHECKS_CTX_SPEF_slow ?= $(CTX_VIEWS)/ctx_engine_slow.spef
CHECKS_CTX_SPEF_fast ?= $(CTX_VIEWS)/ctx_engine_fast.spef
CHECKS_TOP_SPEF_slow ?= $(CHECKS_TOP_SPEF)
CHECKS_TOP_SPEF_fast ?= $(CHECKS_TOP_SPEF)

# The routed top's wires, extracted by OpenROAD as sign-off extracts them
# The router's own extraction reads the top's clock trunks 10 to 18 ps early, which hides hold misses.
CHECKS_TOP_SPEF := $(CHECKS)/extract/$(CHECKS_TOP).spef
$(CHECKS_TOP_SPEF): $(CHECKS_TOP_BUILD)/final.def
	@mkdir -p $(@D)
	TECH_LEF=$(firstword $(KIT_LEFS)) SC_LEF="$(wordlist 2,4,$(KIT_LEFS))" ADDITIONAL_LEFS="$(TOP_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  EXTRACT_DEF=$< EXTRACT_SPEF=$@ openroad -no_init -exit flow/common/extract.tcl > $@.log 2>&1 \
	  || { tail -5 $@.log; exit 1; }

# A make of the own checks that reads the built layouts and does not enter the layout chain again
LAYOUT_BUILT := $(CTX)/final.def $(TOP)/final.def
checks_make = $(MAKE) --no-print-directory $(addprefix -o ,$(LAYOUT_BUILT))
ROUTED_TOP_SPEF = $(if $(filter 6_final6_final,$(CTX_STAGE)$(TOP_STAGE)),$(CHECKS_TOP_SPEF))

checks: checks-scan checks-xcheck checks-latency checks-cells checks-timer checks-bench
	@failed=0; for grade in $(GRADES); do $(checks_make) -k checks-grade GRADE=$$grade || failed=1; done; \
	if [ $$failed -eq 0 ]; then echo "checks: all passed"; else echo "checks: FAIL"; exit 1; fi

# The checks that time one grade (GRADE), with results under $(CHECKS)/grade_GRADE
.PHONY: checks-grade
checks-grade: checks-flat checks-budgets checks-figures checks-hold checks-hold-levels checks-power checks-busplan
	@echo "checks-grade: grade $(GRADE) (clk_core $(CLK_CORE_PERIOD) ps) passed"

# Netlist of a level's database
$(CTX_NETLIST): $(call results,ctx_engine)/$(CTX_STAGE).odb
	@mkdir -p $(@D)
	$(call checks_netlist,$<,$(PROJECT_DIR)/$@)
$(TOP_NETLIST): $(CHECKS_TOP_RESULTS)/$(TOP_STAGE).odb
	@mkdir -p $(@D)
	$(call checks_netlist,$<,$(PROJECT_DIR)/$@)

$(CELL_MODELS): checks/common/cell_models.py
	python3 checks/common/cell_models.py --out $@

# Shift a pattern through every chain of both levels, twice, with scan_en held as the test protocol holds it
SCAN_PROTOCOL ?=
checks-scan: $(CTX_NETLIST) $(TOP_NETLIST) $(CELL_MODELS)
	@echo "checks-scan: partition $(CTX_STAGE), top $(CHECKS_TOP) $(TOP_STAGE)"
	python3 checks/scan/chains.py --netlist $(CTX_NETLIST) --top ctx_engine --out $(CHECKS)/scan/ctx_engine.args
	$(call checks_simulate,$(CELL_MODELS) tb/models/fakeram_256x128.sv $(CTX_NETLIST) checks/scan/scan_shift_tb.sv \
	  --top scan_shift_tb -f $(CHECKS)/scan/ctx_engine.args $(SCAN_PROTOCOL),$(CHECKS)/scan/ctx_engine.log)
	python3 checks/scan/chains.py --netlist $(TOP_NETLIST) $(CTX_NETLIST) --top amesbury_sem --out $(CHECKS)/scan/amesbury_sem.args
	$(call checks_simulate,$(CELL_MODELS) $(MACRO_MODELS) $(CTX_NETLIST) $(TOP_NETLIST) checks/scan/scan_shift_tb.sv \
	  -DSCAN_TOP --top scan_shift_tb -f $(CHECKS)/scan/amesbury_sem.args $(SCAN_PROTOCOL),$(CHECKS)/scan/amesbury_sem.log)
	@grep -q "PASS" $(CHECKS)/scan/ctx_engine.log && grep -q "PASS" $(CHECKS)/scan/amesbury_sem.log && echo "checks-scan: PASS"

# No control output unknown after reset and the sweeps, on the netlists
checks-xcheck: $(CTX_NETLIST) $(TOP_NETLIST) $(CELL_MODELS)
	@echo "checks-xcheck: netlists, partition $(CTX_STAGE), top $(CHECKS_TOP) $(TOP_STAGE)"
	@mkdir -p $(CHECKS)/netlist_sim
	$(call checks_simulate,$(CELL_MODELS) $(MACRO_MODELS) $(CTX_NETLIST) $(TOP_NETLIST) checks/netlist_sim/top_netlist_tb.sv \
	  --top top_netlist_tb +test=xcheck,$(CHECKS)/netlist_sim/xcheck.log)
	@grep -q "xcheck: PASS" $(CHECKS)/netlist_sim/xcheck.log && echo "checks-xcheck: PASS"

# Lookup round trip and capture bus latency, on the netlists
checks-latency: $(CTX_NETLIST) $(TOP_NETLIST) $(CELL_MODELS)
	@echo "checks-latency: netlists, partition $(CTX_STAGE), top $(CHECKS_TOP) $(TOP_STAGE)"
	@mkdir -p $(CHECKS)/netlist_sim
	$(call checks_simulate,$(CELL_MODELS) $(MACRO_MODELS) $(CTX_NETLIST) $(TOP_NETLIST) checks/netlist_sim/top_netlist_tb.sv \
	  --top top_netlist_tb +test=latency,$(CHECKS)/netlist_sim/latency.log)
	@grep -q "latency: PASS" $(CHECKS)/netlist_sim/latency.log && echo "checks-latency: PASS"

# The unit benches, then the top bench with the probes of the inner buses, which sign-off's build of the bench leaves out
.PHONY: checks-bench
checks-bench:
	tb/run_lookup_table_tb.sh
	tb/run_ctx_engine_tb.sh
	tb/run_bench.sh
	@echo "checks-bench: PASS"

# Timer wheel model: one entry per context, moves that cannot fire twice, deadlines within a tick
TIMER_MODEL ?= model/sem_model_pkg.sv
.PHONY: checks-timer
checks-timer:
	@mkdir -p $(CHECKS)/timer
	$(call checks_simulate,rtl/common/sem_pkg.sv $(TIMER_MODEL) model/timer_check.sv --top timer_check,$(CHECKS)/timer/timer_check.log)
	@grep -q "timer_check: PASS" $(CHECKS)/timer/timer_check.log && echo "checks-timer: PASS"

# Flat setup and hold of both levels, with parasitics once both are routed
checks_parasitics = $(if $(filter 6_final6_final,$(CTX_STAGE)$(TOP_STAGE)),$(CHECKS_TOP_SPEF_$(1)) $(CHECKS_CTX_SPEF_$(1)),none)
flat_session = export FLAT_LOG=$(CHECKS_GRADE)/timing/$(1)_$(2)_$(3).log FLAT_STAGES="partition $(CTX_STAGE), top $(CHECKS_TOP) $(TOP_STAGE)" FLAT_JUDGE=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_CTX_NETLIST=$(CTX_NETLIST) \
  FLAT_SDC=$(or $(FLAT_SDC_OVERRIDE),constraints/amesbury_sem.$(2).sdc) FLAT_BUDGETS=$(or $(FLAT_BUDGETS_OVERRIDE),$(CHECKS_GRADE)/timing/budgets.tcl) FLAT_KIT=$(PLATFORM_DIR) \
  FLAT_PARASITICS="$(call checks_parasitics,$(3))"; $(call checks_flat,$(CHECKS_GRADE)/timing/$(1)_$(2)_$(3).log)

$(CHECKS_GRADE)/timing/budgets.tcl: signoff/ctx_engine.toml signoff/ctx_engine_common.toml checks/timing/budgets.py
	@mkdir -p $(@D)
	python3 checks/timing/budgets.py --config $< --mode func --out $@

checks-flat: $(CTX_NETLIST) $(TOP_NETLIST) $(CHECKS_GRADE)/timing/budgets.tcl $(ROUTED_TOP_SPEF)
	@echo "checks-flat: partition $(CTX_STAGE), top $(CHECKS_TOP) $(TOP_STAGE)"
	@failed=0; for mode in func shift; do for corner in slow fast; do \
	  $(checks_make) checks-flat-session JUDGE=slack MODE=$$mode CORNER=$$corner || failed=1; \
	done; done; \
	if [ $$failed -eq 0 ]; then echo "checks-flat: PASS"; else echo "checks-flat: FAIL"; exit 1; fi

# Partition port budgets, skew and insertion at the port registers, in all four placements
checks-budgets: $(CTX_NETLIST) $(TOP_NETLIST) $(CHECKS_GRADE)/timing/budgets.tcl $(ROUTED_TOP_SPEF)
	@echo "checks-budgets: partition $(CTX_STAGE), top $(CHECKS_TOP) $(TOP_STAGE)"
	@failed=0; for corner in slow fast; do \
	  $(checks_make) checks-flat-session JUDGE=budgets MODE=func CORNER=$$corner || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "checks-budgets: PASS"; else echo "checks-budgets: FAIL"; exit 1; fi

# Parts of each port class's worst path, from which the partition budgets are derived
checks-parts: $(CTX_NETLIST) $(TOP_NETLIST) $(CHECKS_GRADE)/timing/budgets.tcl $(ROUTED_TOP_SPEF)
	@echo "checks-parts: partition $(CTX_STAGE), top $(CHECKS_TOP) $(TOP_STAGE)"
	@for corner in slow fast; do \
	  $(checks_make) checks-flat-session JUDGE=parts MODE=func CORNER=$$corner || exit 1; \
	  grep "^PARTS" $(CHECKS_GRADE)/timing/parts_func_$$corner.log; \
	done

.PHONY: checks-flat-session
checks-flat-session: $(CTX_NETLIST) $(TOP_NETLIST) $(CHECKS_GRADE)/timing/budgets.tcl $(ROUTED_TOP_SPEF)
	@mkdir -p $(CHECKS_GRADE)/timing
	@$(call flat_session,$(JUDGE),$(MODE),$(CORNER))

# Speed grade tables: the worst path of each class of the partition alone, the top alone and flat, at SS
# (setup) and FF (hold) for each period in TABLE_PERIODS, in both modes
GRADE_TABLES := $(CHECKS)/grade_tables
TABLE_PERIODS ?= $(PERIOD_830) $(PERIOD_900)
TABLE_COUNT ?= 2000
GRADE_CLASSES := checks/timing/grade_classes.tsv
grade_side = $(if $(filter FF,$(1)),min,max)
grade_view = $(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical))
grade_common = export CLK_CORE_PERIOD=$(PERIOD) GRADE_MODE=$(MODE) GRADE_CORNER=$(CORNER) GRADE_SIDE=$(call grade_side,$(CORNER)) \
  GRADE_COUNT=$(TABLE_COUNT) GRADE_CLASSES=$(GRADE_CLASSES) GRADE_KIT=$(PLATFORM_DIR) GRADE_OUT=$(GRADE_TABLES)/$(1)_$(PERIOD)_$(CORNER)_$(MODE)
LEVELS ?= ctx top flat

.PHONY: checks-grade-tables checks-grade-session
checks-grade-tables: $(CTX_NETLIST) $(TOP_NETLIST) $(CHECKS_GRADE)/timing/budgets.tcl $(ROUTED_TOP_SPEF)
	@echo "checks-grade-tables: partition $(CTX_STAGE), top $(CHECKS_TOP) $(TOP_STAGE), periods $(TABLE_PERIODS)"
	@mkdir -p $(GRADE_TABLES)
	@failed=0; for period in $(TABLE_PERIODS); do for corner in SS FF; do for mode in func shift; do \
	  $(checks_make) checks-grade-session PERIOD=$$period CORNER=$$corner MODE=$$mode || failed=1; \
	done; done; done; \
	$(checks_make) checks-grade-session PERIOD=$(firstword $(TABLE_PERIODS)) CORNER=TT MODE=func LEVELS=top || failed=1; \
	if [ $$failed -ne 0 ]; then echo "checks-grade-tables: FAIL"; exit 1; fi
	python3 checks/timing/grade_table.py --grade-dir $(GRADE_TABLES) --classes $(GRADE_CLASSES) --periods $(TABLE_PERIODS) --out $(GRADE_TABLES)/table.txt
	python3 checks/timing/grade_rst.py --main $(GRADE_TABLES)/table.json --periods $(TABLE_PERIODS) --out $(GRADE_TABLES)/tables.rst
	python3 checks/timing/grade_clock.py $(foreach corner,SS TT FF,$(GRADE_TABLES)/top_$(firstword $(TABLE_PERIODS))_$(corner)_func) \
	  --out $(GRADE_TABLES)/clock.txt
	@echo "checks-grade-tables: PASS, tables in $(GRADE_TABLES)"

# One period, corner and mode of each level in LEVELS, one session at a time
checks-grade-session: $(CTX_NETLIST) $(TOP_NETLIST) $(CHECKS_GRADE)/timing/budgets.tcl $(ROUTED_TOP_SPEF)
	@mkdir -p $(GRADE_TABLES)
	@failed=0; \
	if echo " $(LEVELS) " | grep -q " ctx "; then \
	  $(call grade_common,ctx) GRADE_LEVEL=ctx GRADE_LEFS="$(KIT_LEFS) $(CTX_LEFS)" GRADE_DEF=$(CTX)/final.def \
	    GRADE_MACROS=fakeram_256x128 GRADE_SPEF=$(CTX_VIEWS)/ctx_engine_$(call grade_view,$(CORNER)).spef \
	    GRADE_SDC=constraints/ctx_engine.$(MODE).sdc; \
	  $(call checks_grade,$(GRADE_TABLES)/ctx_$(PERIOD)_$(CORNER)_$(MODE).log) || failed=1; \
	fi; \
	if echo " $(LEVELS) " | grep -q " top "; then \
	  $(call grade_common,top) GRADE_LEVEL=top GRADE_LEFS="$(KIT_LEFS) $(TOP_LEFS)" GRADE_DEF=$(CHECKS_TOP_BUILD)/final.def \
	    GRADE_MACROS="fakeram7_2048x39 fakeram_256x64" GRADE_VIEWS=$(CTX_VIEWS)/ctx_engine_$(call grade_view,$(CORNER)).lib \
	    GRADE_SPEF=$(CHECKS_TOP_SPEF) GRADE_SDC=constraints/amesbury_sem.$(MODE).sdc; \
	  $(call checks_grade,$(GRADE_TABLES)/top_$(PERIOD)_$(CORNER)_$(MODE).log) || failed=1; \
	fi; \
	if echo " $(LEVELS) " | grep -q " flat "; then \
	  mkdir -p $(CHECKS_GRADE)/timing; $(call grade_common,flat); \
	  $(call flat_session,grade,$(MODE),$(if $(filter SS,$(CORNER)),slow,fast)) || failed=1; \
	  mv $(CHECKS_GRADE)/timing/grade_$(MODE)_$(if $(filter SS,$(CORNER)),slow,fast).log $(GRADE_TABLES)/flat_$(PERIOD)_$(CORNER)_$(MODE).log; \
	fi; \
	exit $$failed

# Utilization, channels, SLVT share and the drop of both levels, from the routed layouts
CHECKS_FIGURE_DEF ?= final
checks-figures:
	@mkdir -p $(CHECKS)/figures
	@failed=0; \
	export FIG_LEVEL=ctx_engine FIG_DEF=$(CTX)/$(CHECKS_FIGURE_DEF).def FIG_LEFS="$(KIT_LEFS) $(CTX_LEFS)"; \
	  $(call checks_layout,$(CHECKS)/figures/ctx_engine.log) || failed=1; \
	export FIG_LEVEL=amesbury_sem FIG_DEF=$(CHECKS_TOP_BUILD)/$(CHECKS_FIGURE_DEF).def FIG_LEFS="$(KIT_LEFS) $(TOP_LEFS)"; \
	  $(call checks_layout,$(CHECKS)/figures/amesbury_sem.log) || failed=1; \
	python3 checks/figures/ir_sum.py --report build/signoff/$(call config_$(GRADE),ctx_engine)/report.json \
	  build/signoff/$(call config_$(GRADE),$(CHECKS_TOP))/report.json || failed=1; \
	if [ $$failed -eq 0 ]; then echo "checks-figures: PASS"; else echo "checks-figures: FAIL"; exit 1; fi

# Instances of both routed levels by class, and of the whole design with its four partitions
checks-cells:
	@mkdir -p $(CHECKS)/figures
	@python3 checks/figures/cell_counts.py --def ctx_engine=$(CTX)/$(CHECKS_FIGURE_DEF).def \
	  amesbury_sem=$(CHECKS_TOP_BUILD)/$(CHECKS_FIGURE_DEF).def > $(CHECKS)/figures/cells.log 2>&1; \
	  status=$$?; cat $(CHECKS)/figures/cells.log; \
	  if [ $$status -eq 0 ]; then echo "checks-cells: PASS"; else echo "checks-cells: FAIL"; exit 1; fi

# Bus plan against the routed flat design: ends, stations, latency, layers and slack of every top-level bus
include $(PROJECT_DIR)/tools/busplan.mk

.PHONY: checks-busplan
BUSPLAN_PLAN ?= doc/bus_plan.rst
checks-busplan: $(CTX_NETLIST) $(TOP_NETLIST) $(if $(filter 6_final6_final,$(CTX_STAGE)$(TOP_STAGE)),$(CHECKS_TOP_SPEF))
	@echo "checks-busplan: partition $(CTX_STAGE), top $(CHECKS_TOP) $(TOP_STAGE), plan $(BUSPLAN_PLAN)"
	@if [ "$(CTX_STAGE)$(TOP_STAGE)" != "6_final6_final" ]; then echo "checks-busplan: FAIL both levels must be routed"; exit 1; fi
	@mkdir -p $(CHECKS_GRADE)/busplan
	@$(call busplan_measure,slow,$(PROJECT_DIR)/$(TOP_NETLIST),$(PROJECT_DIR)/$(CTX_NETLIST),$(CHECKS_TOP_SPEF_slow),$(PROJECT_DIR)/$(CHECKS_CTX_SPEF_slow))
	@$(call busplan_measure,fast,$(PROJECT_DIR)/$(TOP_NETLIST),$(PROJECT_DIR)/$(CTX_NETLIST),$(CHECKS_TOP_SPEF_fast),$(PROJECT_DIR)/$(CHECKS_CTX_SPEF_fast))
	@$(call busplan_layers,$(CHECKS_TOP_RESULTS)/6_final.odb)
	@python3 checks/busplan/busplan.py merge --slow $(CHECKS_GRADE)/busplan/slow.csv --fast $(CHECKS_GRADE)/busplan/fast.csv \
	  --layers $(CHECKS_GRADE)/busplan/layers.csv --places $(CHECKS_GRADE)/busplan/places.csv --runs $(CHECKS_GRADE)/busplan/runs.csv \
	  --out $(CHECKS_GRADE)/busplan/measured.csv
	@python3 checks/busplan/busplan.py compare --plan $(BUSPLAN_PLAN) --measured $(CHECKS_GRADE)/busplan/measured.csv

# Hold buffers of both routed levels by path class, on their extracted wires at FF and SS
.PHONY: checks-hold checks-hold-ctx_engine checks-hold-amesbury_sem
checks-hold: checks-hold-ctx_engine checks-hold-amesbury_sem

# The partition alone, on the wires that its views carry, by class and by port channel
CHECKS_HOLD_CTX_ODB ?= $(call results,ctx_engine)/6_final.odb
hold_ctx_session = HOLD_LEVEL=ctx_engine HOLD_CORNER=$(1) HOLD_LIBS="$(call corner_libs,$(2))" HOLD_ODB=$(CHECKS_HOLD_CTX_ODB) \
  HOLD_PARASITICS=$(CHECKS_CTX_SPEF_$(1)) HOLD_SDC=constraints/ctx_engine.flow.sdc \
  HOLD_PLATFORM=$(PLATFORM_DIR) HOLD_CSV=$(CHECKS_GRADE)/hold/ctx_engine_$(1).csv \
  $(call layout_script,checks/timing/hold_buffers.tcl,$(CHECKS_GRADE)/hold/ctx_engine_$(1).log)
checks-hold-ctx_engine: $(CHECKS_HOLD_CTX_ODB) $(CHECKS_CTX_SPEF_fast) $(CHECKS_CTX_SPEF_slow)
	@mkdir -p $(CHECKS_GRADE)/hold
	@echo "checks-hold-ctx_engine: $(CHECKS_HOLD_CTX_ODB), wires of the partition's views"
	$(call hold_ctx_session,fast,FF)
	$(call hold_ctx_session,slow,SS)
	@grep -h "^FIGURE" $(CHECKS_GRADE)/hold/ctx_engine_fast.log $(CHECKS_GRADE)/hold/ctx_engine_slow.log
	python3 checks/timing/hold_buffers.py --level ctx_engine --fast $(CHECKS_GRADE)/hold/ctx_engine_fast.csv \
	  --slow $(CHECKS_GRADE)/hold/ctx_engine_slow.csv | tee $(CHECKS_GRADE)/hold/ctx_engine_table.txt

# Hold at the partition's endpoints alone and in flat timing, at FF in both modes, by path class
.PHONY: checks-hold-levels
alone_session = ALONE_NETLIST=$(CTX_NETLIST) ALONE_SDC=constraints/ctx_engine.$(1).sdc ALONE_LIBS="$(call corner_libs,FF)" \
  ALONE_SPEF=$(CHECKS_CTX_SPEF_fast) ALONE_CSV=$(CHECKS_GRADE)/hold/alone_$(1)_fast.csv \
  $(call layout_script,checks/timing/alone.tcl,$(CHECKS_GRADE)/hold/alone_$(1)_fast.log)
checks-hold-levels: $(CTX_NETLIST) $(TOP_NETLIST) $(CHECKS_GRADE)/timing/budgets.tcl $(ROUTED_TOP_SPEF)
	@mkdir -p $(CHECKS_GRADE)/hold
	@for mode in func shift; do $(checks_make) checks-flat-session JUDGE=endpoints MODE=$$mode CORNER=fast || exit 1; done
	$(call alone_session,func)
	$(call alone_session,shift)
	@for mode in func shift; do python3 checks/timing/hold_levels.py --alone $(CHECKS_GRADE)/hold/alone_$${mode}_fast.csv \
	  --flat $(CHECKS_GRADE)/timing/endpoints_$${mode}_fast.csv --label $${mode}_fast || exit 1; done | tee $(CHECKS_GRADE)/hold/levels.txt

# The top with the partitions' views
CHECKS_HOLD_ODB ?= $(CHECKS_TOP_RESULTS)/6_final.odb
CHECKS_HOLD_DEF ?= $(CHECKS_TOP_BUILD)/final.def
CHECKS_HOLD_SPEF ?= $(CHECKS_TOP_SPEF)
hold_session = HOLD_CORNER=$(1) HOLD_LIBS="$(call corner_libs,$(2)) $(call top_view_libs,$(1))" HOLD_ODB=$(CHECKS_HOLD_ODB) \
  HOLD_PARASITICS=$(CHECKS_HOLD_SPEF) HOLD_SDC=constraints/amesbury_sem.flow.sdc HOLD_INSERTION=$(CTX_VIEWS)/ctx_engine_$(1).insertion \
  HOLD_PLATFORM=$(PLATFORM_DIR) HOLD_CSV=$(CHECKS_GRADE)/hold/$(1).csv $(call layout_script,checks/timing/hold_buffers.tcl,$(CHECKS_GRADE)/hold/$(1).log)
checks-hold-amesbury_sem: $(CHECKS_HOLD_ODB) $(CHECKS_HOLD_SPEF)
	@mkdir -p $(CHECKS_GRADE)/hold
	@echo "checks-hold-amesbury_sem: $(CHECKS_HOLD_ODB), wires of $(CHECKS_HOLD_DEF) extracted as sign-off extracts them"
	$(call hold_session,fast,FF)
	$(call hold_session,slow,SS)
	@grep -h "^FIGURE" $(CHECKS_GRADE)/hold/fast.log $(CHECKS_GRADE)/hold/slow.log
	python3 checks/timing/hold_buffers.py --fast $(CHECKS_GRADE)/hold/fast.csv --slow $(CHECKS_GRADE)/hold/slow.csv | tee $(CHECKS_GRADE)/hold/table.txt

# Power of both routed levels at TT on the workload's activity, by group, with clock gating and thresholds
# The activity is the one that sign-off's power check annotates: its gate-level run of the workload on each
# level's routed netlist, recorded in the sign-off folder of that level.
.PHONY: checks-power
CHECKS_POWER_CTX_ODB ?= $(call results,ctx_engine)/6_final.odb
CHECKS_POWER_TOP_ODB ?= $(CHECKS_TOP_RESULTS)/6_final.odb
CHECKS_POWER_CTX_SPEF ?= $(CTX_VIEWS)/ctx_engine_typical.spef
CHECKS_POWER_TOP_SPEF ?= $(CHECKS_TOP_SPEF)
CHECKS_POWER_ACTIVITY_ctx_engine ?= build/signoff/$(call config_$(GRADE),ctx_engine)/activity/activity.tcl
CHECKS_POWER_ACTIVITY_amesbury_sem ?= build/signoff/$(call config_$(GRADE),$(CHECKS_TOP))/activity/activity.tcl
CHECKS_POWER_DIR ?= $(CHECKS_GRADE)/power
CHECKS_POWER_LABEL ?=
power_session = export POWER_LEVEL=$(1) POWER_ODB=$(2) POWER_LIBS="$(3)" POWER_SDC=constraints/$(1).func.sdc \
  POWER_SPEF=$(4) POWER_ACTIVITY=$(CHECKS_POWER_ACTIVITY_$(1)) POWER_REPORT=$(CHECKS_POWER_DIR)/$(1).txt; \
  $(call checks_power,$(CHECKS_POWER_DIR)/$(1).log)
checks-power: $(ROUTED_TOP_SPEF)
	@mkdir -p $(CHECKS_POWER_DIR)
	@rm -f $(CHECKS_POWER_DIR)/ctx_engine.txt $(CHECKS_POWER_DIR)/amesbury_sem.txt
	@echo "checks-power: partition $(CHECKS_POWER_CTX_ODB), top $(CHECKS_POWER_TOP_ODB)"
	@failed=0; \
	$(call power_session,ctx_engine,$(CHECKS_POWER_CTX_ODB),$(call corner_libs,TT),$(CHECKS_POWER_CTX_SPEF)) || failed=1; \
	$(call power_session,amesbury_sem,$(CHECKS_POWER_TOP_ODB),$(call corner_libs,TT) $(call top_view_libs,typical),$(CHECKS_POWER_TOP_SPEF)) || failed=1; \
	python3 checks/power/power.py --partition $(CHECKS_POWER_DIR)/ctx_engine.txt --top $(CHECKS_POWER_DIR)/amesbury_sem.txt \
	  --limits signoff/$(call config_$(GRADE),ctx_engine).limits.toml signoff/$(call config_$(GRADE),$(CHECKS_TOP)).limits.toml $(if $(CHECKS_POWER_LABEL),--label $(CHECKS_POWER_LABEL)) \
	  > $(CHECKS_POWER_DIR)/table.txt; \
	status=$$?; cat $(CHECKS_POWER_DIR)/table.txt; [ $$status -eq 0 ] || failed=1; \
	if [ $$failed -eq 0 ]; then echo "checks-power: PASS"; else echo "checks-power: FAIL"; exit 1; fi

# Leakage recovery by threshold swap on each routed level, into a folder of its own
# Data cells go to RVT, the highest threshold that sign-off reads, where their setup slack at SS keeps
# VT_SETUP_MARGIN; a swap that leaves a cell's hold at FF below the flow's margin after routing (4 ps in the
# partition, 10 ps at the top) and below what it had is taken back. Pins and wires stay, so nothing is
# routed again. The partition's views are then written afresh from the swapped layout.
.PHONY: vt-swap ctx_engine-vt-swap amesbury_sem-vt-swap
VT_SWAP_DIR ?= build/vt_swap
VT_SETUP_MARGIN ?= 50
VT_HOLD_MARGIN_ctx_engine ?= 4
VT_HOLD_MARGIN_amesbury_sem ?= 10
vt_swap_phase = VT_PHASE=$(2) VT_LIBS="$(3)" VT_SPEF=$(4) VT_ODB=$(call results,$(1))/6_final.odb \
  VT_MARGIN=$(if $(filter setup,$(2)),$(VT_SETUP_MARGIN),$(VT_HOLD_MARGIN_$(1))) VT_SDC=constraints/$(1).flow.sdc \
  VT_SWAPS=$(VT_SWAP_DIR)/$(1)/swaps.txt VT_OUT_ODB=$(VT_SWAP_DIR)/$(1)/6_final.odb \
  $(call layout_script,flow/common/vt_swap.tcl,$(VT_SWAP_DIR)/$(1)/$(2).log) && grep -h "^vt_swap: [a-z]*:" $(VT_SWAP_DIR)/$(1)/$(2).log
vt_swap_views = VIEW_CORNER=$(1) VIEW_LIBS="$(call corner_libs,$(2))" VIEW_ODB=$(VT_SWAP_DIR)/ctx_engine/6_final.odb \
  VIEW_SDC=$(VT_SWAP_DIR)/ctx_engine/views.sdc VIEW_DIR=$(VT_SWAP_DIR)/ctx_engine/views RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  $(call layout_script,flow/common/views.tcl,$(VT_SWAP_DIR)/ctx_engine/views/$(1).log)

vt-swap: ctx_engine-vt-swap amesbury_sem-vt-swap

ctx_engine-vt-swap:
	@mkdir -p $(VT_SWAP_DIR)/ctx_engine/views
	@echo "ctx_engine: threshold swap, then views and parasitics of the swapped layout"
	@$(call vt_swap_phase,ctx_engine,setup,$(call corner_libs,SS),$(CTX_VIEWS)/ctx_engine_slow.spef)
	@$(call vt_swap_phase,ctx_engine,hold,$(call corner_libs,FF),$(CTX_VIEWS)/ctx_engine_fast.spef)
	grep -v "^set_driving_cell" constraints/ctx_engine.flow.sdc > $(VT_SWAP_DIR)/ctx_engine/views.sdc
	@$(call vt_swap_views,slow,SS)
	@$(call vt_swap_views,fast,FF)
	@$(call vt_swap_views,typical,TT)

# The released top's swap reads its extraction, from make checks CHECKS_TOP=amesbury_sem
amesbury_sem-vt-swap:
	@mkdir -p $(VT_SWAP_DIR)/amesbury_sem
	@echo "amesbury_sem: threshold swap, then extraction of the swapped layout"
	@$(call vt_swap_phase,amesbury_sem,setup,$(call corner_libs,SS) $(call top_view_libs,slow),$(CHECKS)/extract/amesbury_sem.spef)
	@$(call vt_swap_phase,amesbury_sem,hold,$(call corner_libs,FF) $(call top_view_libs,fast),$(CHECKS)/extract/amesbury_sem.spef)
	$(call write_def,$(PROJECT_DIR)/$(VT_SWAP_DIR)/amesbury_sem/6_final.odb,$(PROJECT_DIR)/$(VT_SWAP_DIR)/amesbury_sem/final.def)
	TECH_LEF=$(firstword $(KIT_LEFS)) SC_LEF="$(wordlist 2,4,$(KIT_LEFS))" ADDITIONAL_LEFS="$(TOP_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  EXTRACT_DEF=$(VT_SWAP_DIR)/amesbury_sem/final.def EXTRACT_SPEF=$(VT_SWAP_DIR)/amesbury_sem/amesbury_sem.spef \
	  openroad -no_init -exit flow/common/extract.tcl > $(VT_SWAP_DIR)/amesbury_sem/extract.log 2>&1 \
	  || { tail -5 $(VT_SWAP_DIR)/amesbury_sem/extract.log; exit 1; }

# Hold and setup of each level alone and flat, and power, of the swapped layouts, in the swap folder
.PHONY: vt-swap-checks
vt-swap-checks:
	$(checks_make) checks-hold CHECKS=$(VT_SWAP_DIR)/checks CHECKS_HOLD_CTX_ODB=$(VT_SWAP_DIR)/ctx_engine/6_final.odb \
	  CHECKS_CTX_SPEF_slow=$(VT_SWAP_DIR)/ctx_engine/views/ctx_engine_slow.spef CHECKS_CTX_SPEF_fast=$(VT_SWAP_DIR)/ctx_engine/views/ctx_engine_fast.spef \
	  CHECKS_HOLD_ODB=$(VT_SWAP_DIR)/amesbury_sem/6_final.odb CHECKS_HOLD_SPEF=$(VT_SWAP_DIR)/amesbury_sem/amesbury_sem.spef
	@mkdir -p $(VT_SWAP_DIR)/checks
	$(call checks_netlist,$(VT_SWAP_DIR)/ctx_engine/6_final.odb,$(PROJECT_DIR)/$(VT_SWAP_DIR)/checks/ctx_engine.6_final.v)
	$(call checks_netlist,$(VT_SWAP_DIR)/amesbury_sem/6_final.odb,$(PROJECT_DIR)/$(VT_SWAP_DIR)/checks/amesbury_sem.6_final.v)
	$(checks_make) checks-flat CHECKS=$(VT_SWAP_DIR)/checks -o $(VT_SWAP_DIR)/checks/ctx_engine.6_final.v -o $(VT_SWAP_DIR)/checks/amesbury_sem.6_final.v \
	  CHECKS_CTX_SPEF_slow=$(VT_SWAP_DIR)/ctx_engine/views/ctx_engine_slow.spef CHECKS_CTX_SPEF_fast=$(VT_SWAP_DIR)/ctx_engine/views/ctx_engine_fast.spef \
	  CHECKS_TOP_SPEF=$(VT_SWAP_DIR)/amesbury_sem/amesbury_sem.spef
	$(checks_make) checks-power CHECKS_POWER_DIR=$(VT_SWAP_DIR)/power CHECKS_POWER_LABEL=vt_swap \
	  CHECKS_POWER_CTX_ODB=$(VT_SWAP_DIR)/ctx_engine/6_final.odb CHECKS_POWER_CTX_SPEF=$(VT_SWAP_DIR)/ctx_engine/views/ctx_engine_typical.spef \
	  CHECKS_POWER_TOP_ODB=$(VT_SWAP_DIR)/amesbury_sem/6_final.odb CHECKS_POWER_TOP_SPEF=$(VT_SWAP_DIR)/amesbury_sem/amesbury_sem.spef

FORCE:

# ---------------------------------------------------------------- sign-off and hand-off

.PHONY: signoff handoff

# Sign-off of each level at 900 MHz, after the same level's run at 830.08 MHz
.PHONY: ctx_engine_900-signoff amesbury_sem_900-signoff
ctx_engine_900-signoff: $(CTX)/final.def $(CTX)/final.gds $(CTX)/handoff_views.done
	signoff run signoff/ctx_engine_900.toml -j $(CTX_SIGNOFF_JOBS) --out build/signoff/ctx_engine_900
amesbury_sem_900-signoff: $(TOP)/final.def $(TOP)/final.gds
	signoff run signoff/amesbury_sem_900.toml -j $(TOP_SIGNOFF_JOBS) --out build/signoff/amesbury_sem_900

# Every level from the sources to GDS, the sign-off command on each at both grades, then the own checks. A
# top's run comes after the partition's run of its grade, whose verdict its levels check reads, and the own
# checks after the tops' runs, whose drop they add to the partition's; with make -j 2 the partition's runs
# go on beside the top's layout. The two top runs go one after the other, since each takes much of the
# machine's memory.
signoff: $(CTX)/final.def $(CTX)/final.gds $(TOP)/final.def $(TOP)/final.gds
	$(MAKE) --no-print-directory amesbury_sem-equiv
	$(MAKE) --no-print-directory ctx_engine-signoff
	$(MAKE) --no-print-directory ctx_engine_900-signoff
	$(MAKE) --no-print-directory amesbury_sem-signoff
	$(MAKE) --no-print-directory amesbury_sem_900-signoff
	$(checks_make) -k checks

# The release bars of both levels at both grades, each a whole run of its own folder, on the layouts that
# make signoff built; a top's levels check reads the partition's sign-off run of its grade
.PHONY: release $(foreach level,ctx_engine amesbury_sem,$(foreach grade,$(GRADES),release-$(call config_$(grade),$(level))))
release: release-ctx_engine release-ctx_engine_900 release-amesbury_sem release-amesbury_sem_900
release-ctx_engine release-ctx_engine_900: release-%:
	signoff run signoff/$*.toml --release -j $(CTX_SIGNOFF_JOBS) --out build/signoff/release-$*
release-amesbury_sem: release-ctx_engine release-ctx_engine_900
	signoff run signoff/amesbury_sem.toml --release -j $(TOP_SIGNOFF_JOBS) --out build/signoff/release-amesbury_sem
release-amesbury_sem_900: release-amesbury_sem
	signoff run signoff/amesbury_sem_900.toml --release -j $(TOP_SIGNOFF_JOBS) --out build/signoff/release-amesbury_sem_900

# Views of both levels for integration, a folder a level, each checked for every view
# The partition's folder is the one that the top reads. Layout, abstract, timing views and parasitics are
# one set for both grades; constraints and port windows come once a grade.
TOP_HANDOFF := $(HANDOFF)/amesbury_sem
handoff: ctx_engine-views amesbury_sem-gds amesbury_sem-views
	@rm -rf $(TOP_HANDOFF)
	@mkdir -p $(TOP_HANDOFF)
	cp $(TOP)/final.gds $(TOP_HANDOFF)/amesbury_sem.gds
	cp $(call results,amesbury_sem)/6_final.v $(TOP_HANDOFF)/amesbury_sem.v
	cp $(TOP)/views/amesbury_sem.lef $(TOP_HANDOFF)/
	cp $(foreach corner,slow fast typical,$(addprefix $(TOP)/views/amesbury_sem_$(corner).,lib spef insertion)) $(TOP_HANDOFF)/
	$(foreach grade,$(GRADES),$(foreach mode,func shift,\
	  $(call grade_sdc,constraints/amesbury_sem.$(mode).sdc,$(grade),$(TOP_HANDOFF)/amesbury_sem_$(grade).$(mode).sdc);))
	python3 flow/handoff/port_windows.py --config signoff/ctx_engine_900.toml --rst $(CTX)/port_windows.inc
	@failed=0; \
	if ! cmp -s $(CTX)/port_windows.inc doc/ctx_engine_port_windows.inc; then \
	  echo "handoff: FAIL doc/ctx_engine_port_windows.inc differs from the windows of signoff/ctx_engine_900.toml; copy $(CTX)/port_windows.inc over it"; failed=1; \
	fi; \
	python3 checks/handoff/views.py --level ctx_engine --dir $(CTX_VIEWS) --windows --grades $(foreach grade,$(GRADES),$(grade)=$(PERIOD_$(grade))) || failed=1; \
	python3 checks/handoff/views.py --level amesbury_sem --dir $(TOP_HANDOFF) --merged ctx_engine --grades $(foreach grade,$(GRADES),$(grade)=$(PERIOD_$(grade))) || failed=1; \
	if [ $$failed -eq 0 ]; then echo "handoff: PASS, views in $(HANDOFF)"; else echo "handoff: FAIL"; exit 1; fi

# Pins of both levels' abstracts against an earlier release's hand-off folder (REFERENCE_HANDOFF)
.PHONY: handoff-pins
handoff-pins:
	@test -n "$(REFERENCE_HANDOFF)" || { echo "handoff-pins: FAIL set REFERENCE_HANDOFF to an earlier hand-off folder"; exit 1; }
	@failed=0; for level in ctx_engine amesbury_sem; do \
	  python3 checks/handoff/lef_pins.py $(REFERENCE_HANDOFF)/$$level/$$level.lef $(HANDOFF)/$$level/$$level.lef || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "handoff-pins: PASS"; else echo "handoff-pins: FAIL"; exit 1; fi
