THREADS ?= 8
BUILD_DIR ?= build
RTL_DIR ?= rtl
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
YOSYS ?= yosys
OPENROAD ?= openroad

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:
export TMPDIR := /tmp

BANK := tlb_bank
TOP := sibuyan_tlb
BANK_DIR := $(BUILD_DIR)/$(BANK)
TOP_DIR := $(BUILD_DIR)/$(TOP)
LIB_DIR := $(BUILD_DIR)/lib

# KIT VIEWS
# Liberty is unpacked into the build folder, since ABC reads no compressed files.
VT_FLAVORS ?= LVT RVT SLVT
kit_libs = $(foreach vt,$(VT_FLAVORS),\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib)
SLOW_LIBS := $(call kit_libs,SS)
TYPICAL_LIBS := $(call kit_libs,TT)
FAST_LIBS := $(call kit_libs,FF)
SRAM_NAMES := fakeram_256x128 fakeram7_64x256 fakeram7_256x32
SRAM_LIBS := $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
SRAM_LEFS := $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(BANK_DIR)/logs $(TOP_DIR)/logs:
	mkdir -p $@ $(@D)/reports

$(LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# RTL
BANK_RTL ?= $(addprefix $(RTL_DIR)/,sibuyan_pkg.sv sync_cell.sv clock_gate.sv \
  sram_256x128.sv sram_64x256.sv tlb_bank.sv)
TOP_RTL ?= $(sort $(wildcard $(RTL_DIR)/*.sv))

# SYNTHESIS SETTINGS
SYNTH_PERIOD_PS ?= 952
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL*
SYNTH_SETTINGS = SYNTH_PERIOD_PS='$(SYNTH_PERIOD_PS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
  SYNTH_LIBS='$(SLOW_LIBS)' SYNTH_DFF_LIBS='$(filter %SEQ_$(firstword $(VT_FLAVORS))_SS_nldm_220123.lib,$(SLOW_LIBS))' \
  SYNTH_DRIVER='BUFx2_ASAP7_75t_L' SYNTH_LOAD_FF=3.9 \
  SYNTH_TIEHI='TIEHIx1_ASAP7_75t_L H' SYNTH_TIELO='TIELOx1_ASAP7_75t_L L' SYNTH_BUFFER='BUFx2_ASAP7_75t_L A Y'

# IMPLEMENTATION SETTINGS
# Cells the resizer must not pick: the platform's congestion list, clock gates, and flops without a
# scan twin.
PLACE_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFHQN* DFFASRHQN* DFFL* SDFL* DHL* DLL*
FLOW_SETTINGS = PLATFORM_DIR='$(PLATFORM_DIR)' TECH_LEF='$(TECH_LEF)' \
  CELL_LEFS='$(CELL_LEFS)' SLOW_LIBS='$(SLOW_LIBS)' FAST_LIBS='$(FAST_LIBS)' \
  PLACE_DONT_USE='$(PLACE_DONT_USE)' TAP_CELL='TAPCELL_ASAP7_75t_L' SLVT_MAX_PCT=35

BANK_FLOORPLAN ?= UTILIZATION=0.53 ASPECT=1.5 MACRO_HALO=2.0 CHANNEL=12.0
BANK_PLACE ?= PLACE_DENSITY=0.62
TOP_FLOORPLAN ?= UTILIZATION=0.53 CHANNEL=12.0 SRAM_CHANNEL=20.0 MACRO_HALO=2.0 ASPECT_MAX=1.2
TOP_PLACE ?= PLACE_DENSITY=0.62 BAND=12.0

BANK_COMMON = LEVEL=$(BANK) LEVEL_DIR=$(BANK_DIR) FLOW_HOME=$(FLOW_HOME) SDC_FILE=flow/sdc/$(BANK).sdc \
  RTL_FILES='$(BANK_RTL)' SYNTH_BLACKBOXES='' MACRO_LIBS='$(SRAM_LIBS)' MACRO_LEFS='$(SRAM_LEFS)' \
  SLOW_MACRO_LIBS='$(SRAM_LIBS)' FAST_MACRO_LIBS='$(SRAM_LIBS)' SCAN_CHAINS=4
BANK_ENV = $(BANK_COMMON) $(FLOW_SETTINGS) $(SYNTH_SETTINGS) $(BANK_FLOORPLAN) $(BANK_PLACE)

# The top is laid out on the bank's abstract from its first stage. Placement reads timing views
# from the bank's placed database, and the clock tree and every later stage read views from the
# bank's clock-tree database, so that the top is built while the bank is routed. The tree's view
# estimates the clock wires with the figures that the bank's tree is sized with, which extraction
# gave r04's routed tree; r04's early views, estimated with M5's figures, were 40 ps off the
# routed bank. Sign-off reads the final views, a typical one too.
BANK_VIEWS := $(BANK_DIR)/abstract/$(BANK).lef $(addprefix $(BANK_DIR)/early/$(BANK),_slow.lib _fast.lib)
BANK_FINAL_VIEWS := $(addprefix $(BANK_DIR)/views/$(BANK),.lef _slow.lib _typical.lib _fast.lib)
VIEW_SETTINGS = TYPICAL_LIBS='$(TYPICAL_LIBS)' TYPICAL_MACRO_LIBS='$(SRAM_LIBS)'
TOP_COMMON = LEVEL=$(TOP) LEVEL_DIR=$(TOP_DIR) FLOW_HOME=$(FLOW_HOME) SDC_FILE=flow/sdc/$(TOP).sdc \
  RTL_FILES='$(TOP_RTL)' SYNTH_BLACKBOXES='$(BANK)' MACRO_LIBS='$(SRAM_LIBS)' \
  MACRO_LEFS='$(SRAM_LEFS) $(BANK_DIR)/abstract/$(BANK).lef' \
  SLOW_MACRO_LIBS='$(SRAM_LIBS) $(BANK_DIR)/early/$(BANK)_slow.lib' \
  FAST_MACRO_LIBS='$(SRAM_LIBS) $(BANK_DIR)/early/$(BANK)_fast.lib' SCAN_CHAINS=8 \
  BLOCK_SCAN_REPORT=$(BANK_DIR)/reports/scan_chains.rpt
TOP_LATE_VIEWS = SLOW_MACRO_LIBS='$(SRAM_LIBS) $(BANK_DIR)/tree/$(BANK)_slow.lib' \
  FAST_MACRO_LIBS='$(SRAM_LIBS) $(BANK_DIR)/tree/$(BANK)_fast.lib'
TOP_LATE_DEPS = $(addprefix $(BANK_DIR)/tree/$(BANK),.lef _slow.lib _fast.lib)
BANK_LATE_VIEWS =
BANK_LATE_DEPS =
# The final stage's timing report reads the bank's final views, as sign-off does. With the tree
# views, r11's final report read -24.2 ps of setup at SS on the worst path (u_bank0/bank_rsp_valid
# to core_rsp_multi) where sign-off read +8.6 ps; with the final views it read +8.6 ps too.
TOP_REPORT_VIEWS = SLOW_MACRO_LIBS='$(SRAM_LIBS) $(BANK_DIR)/views/$(BANK)_slow.lib' \
  FAST_MACRO_LIBS='$(SRAM_LIBS) $(BANK_DIR)/views/$(BANK)_fast.lib'
TOP_REPORT_DEPS = $(addprefix $(BANK_DIR)/views/$(BANK),_slow.lib _fast.lib)
BANK_REPORT_VIEWS =
BANK_REPORT_DEPS =
TOP_ENV = $(TOP_COMMON) $(FLOW_SETTINGS) $(SYNTH_SETTINGS) $(TOP_FLOORPLAN) $(TOP_PLACE)

# CONTENT STAMPS
# A stage reruns when the content of its inputs or its settings change, never on a date alone: the
# stamp is rewritten only when its text differs.
define stamp
	$(file >$@.settings,$(2))
	@{ sha256sum $(1); cat $@.settings; } > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; echo "$@: inputs changed"; fi
endef

# STAGE RUNNER
# $(1) environment, $(2) stage, $(3) command. The command line, log and run time stay in logs/.
define run
	@echo "$(1) THREADS=$(THREADS) $(3)" > $(@D)/logs/$(2).cmd
	@echo "[$(notdir $(@D)) $(2)] $(3)"
	@env $(1) THREADS=$(THREADS) /usr/bin/time -f '%e s elapsed, %M KB peak' -o $(@D)/logs/$(2).time $(3) \
	  > $(@D)/logs/$(2).log 2>&1 || { tail -40 $(@D)/logs/$(2).log; exit 1; }
	@echo "[$(notdir $(@D)) $(2)] $$(cat $(@D)/logs/$(2).time)"
endef

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

# A constraint whose object matched nothing is only a warning to the timer; the flow fails on it.
define unmatched
	@if grep -E '\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(1); then \
	  echo "$(1): a constraint matched nothing"; exit 1; fi
endef
LAYOUT_THREADS := THREADS=$(THREADS)
SCRIPTS := flow/scripts

# BANK
$(BANK_DIR)/synth.stamp: $(BANK_RTL) $(SLOW_LIBS) FORCE | $(BANK_DIR)/logs
	$(call stamp,$(BANK_RTL) $(SCRIPTS)/synth.tcl,$(BANK_COMMON) $(SYNTH_SETTINGS))
$(BANK_DIR)/synth.v: $(BANK_DIR)/synth.stamp
	$(call run,$(BANK_ENV),synth,$(YOSYS) -c $(SCRIPTS)/synth.tcl)
	@mv $@.next $@

$(BANK_DIR)/floorplan.stamp: $(BANK_DIR)/synth.v $(SLOW_LIBS) FORCE | $(BANK_DIR)/logs
	$(call stamp,$< flow/sdc/$(BANK).sdc $(SCRIPTS)/load.tcl $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/floorplan_$(BANK).tcl $(SCRIPTS)/pins.tcl $(SCRIPTS)/pins_$(BANK).tcl,$(BANK_COMMON) $(FLOW_SETTINGS) $(BANK_FLOORPLAN) $(BANK_PLACE) $(LAYOUT_THREADS))
$(BANK_DIR)/floorplan.odb: $(BANK_DIR)/floorplan.stamp
	$(call run,$(BANK_ENV),floorplan,$(OPENROAD_RUN) $(SCRIPTS)/floorplan.tcl)

$(BANK_DIR)/pdn.stamp: $(BANK_DIR)/floorplan.odb FORCE | $(BANK_DIR)/logs
	$(call stamp,$< $(SCRIPTS)/load.tcl $(SCRIPTS)/pdn.tcl,$(BANK_COMMON) $(FLOW_SETTINGS) $(LAYOUT_THREADS))
$(BANK_DIR)/pdn.odb: $(BANK_DIR)/pdn.stamp
	$(call run,$(BANK_ENV),pdn,$(OPENROAD_RUN) $(SCRIPTS)/pdn.tcl)

$(BANK_DIR)/global_place.stamp: $(BANK_DIR)/pdn.odb FORCE | $(BANK_DIR)/logs
	$(call stamp,$< flow/sdc/$(BANK).sdc $(SCRIPTS)/load.tcl $(SCRIPTS)/global_place.tcl $(SCRIPTS)/pins.tcl $(SCRIPTS)/pins_$(BANK).tcl $(SCRIPTS)/scan_stitch.tcl $(SCRIPTS)/scan_nets.tcl,$(BANK_COMMON) $(FLOW_SETTINGS) $(BANK_PLACE) $(LAYOUT_THREADS))
$(BANK_DIR)/global_place.odb: $(BANK_DIR)/global_place.stamp
	$(call run,$(BANK_ENV),global_place,$(OPENROAD_RUN) $(SCRIPTS)/global_place.tcl)
	$(call unmatched,$(BANK_DIR)/logs/global_place.log)

$(BANK_DIR)/place.stamp: $(BANK_DIR)/global_place.odb FORCE | $(BANK_DIR)/logs
	$(call stamp,$< flow/sdc/$(BANK).sdc $(SCRIPTS)/load.tcl $(SCRIPTS)/place.tcl $(SCRIPTS)/routing_layers.tcl,$(BANK_COMMON) $(FLOW_SETTINGS) $(BANK_PLACE) $(LAYOUT_THREADS))
$(BANK_DIR)/place.odb: $(BANK_DIR)/place.stamp
	$(call run,$(BANK_ENV),place,$(OPENROAD_RUN) $(SCRIPTS)/place.tcl)
$(BANK_DIR)/place.png: $(BANK_DIR)/place.odb $(SCRIPTS)/image.tcl
	$(call run,$(BANK_ENV) QT_QPA_PLATFORM=offscreen,image,$(OPENROAD) -no_init -no_splash -exit $(SCRIPTS)/image.tcl)

# The abstract (outline, pins, supply straps and whole-outline obstructions on M1 to M6) is a
# product of the placed pins, so the early and the final views share it and the top is laid out
# on the block that it will get. Each corner's timing view is written in a session of its own:
# with several corners loaded, the fast view gets the slow clock-to-output. Each session also
# checks that its database matches the abstract. The final views come from the final database and
# its parasitics; they feed the top's sign-off and the hand-off. The early views come from the
# placed database, with ideal clocks, and feed only the top's placement, so that the top is placed
# while the bank builds its tree and routes.
BANK_ABSTRACT := $(BANK_DIR)/abstract/$(BANK).lef
$(BANK_DIR)/abstract:
	mkdir -p $@/logs
$(BANK_DIR)/abstract/abstract.stamp: $(BANK_DIR)/global_place.odb FORCE | $(BANK_DIR)/logs $(BANK_DIR)/abstract
	$(call stamp,$< $(SCRIPTS)/load.tcl $(SCRIPTS)/abstract_lef.tcl,$(BANK_COMMON) $(FLOW_SETTINGS) $(LAYOUT_THREADS))
$(BANK_ABSTRACT): $(BANK_DIR)/abstract/abstract.stamp
	$(call run,$(BANK_ENV) VIEW_DIR=$(BANK_DIR)/abstract CORNERS=slow,abstract_lef,$(OPENROAD_RUN) $(SCRIPTS)/abstract_lef.tcl)

define bank_views
$(BANK_DIR)/$(1):
	mkdir -p $$@/logs
$(BANK_DIR)/$(1)/abstract.stamp: $(BANK_DIR)/$(2).odb $(BANK_ABSTRACT) $(FAST_LIBS) $(TYPICAL_LIBS) FORCE | $(BANK_DIR)/logs $(BANK_DIR)/$(1)
	$$(call stamp,$$< $(BANK_ABSTRACT) $(3) flow/sdc/$(BANK).sdc $(SCRIPTS)/load.tcl $(SCRIPTS)/abstract.tcl,$$(BANK_COMMON) $$(FLOW_SETTINGS) $$(VIEW_SETTINGS) $$(LAYOUT_THREADS))
$(BANK_DIR)/$(1)/$(BANK).lef: $(BANK_DIR)/$(1)/abstract.stamp
	$$(call run,$$(BANK_ENV) $$(VIEW_SETTINGS) ABSTRACT_SOURCE=$(2) ABSTRACT_LEF=$(BANK_ABSTRACT) VIEW_DIR=$(BANK_DIR)/$(1) CORNER=slow,abstract_$(2)_slow,$$(OPENROAD_RUN) $(SCRIPTS)/abstract.tcl)
	$$(call run,$$(BANK_ENV) $$(VIEW_SETTINGS) ABSTRACT_SOURCE=$(2) ABSTRACT_LEF=$(BANK_ABSTRACT) VIEW_DIR=$(BANK_DIR)/$(1) CORNER=typical,abstract_$(2)_typical,$$(OPENROAD_RUN) $(SCRIPTS)/abstract.tcl)
	$$(call run,$$(BANK_ENV) $$(VIEW_SETTINGS) ABSTRACT_SOURCE=$(2) ABSTRACT_LEF=$(BANK_ABSTRACT) VIEW_DIR=$(BANK_DIR)/$(1) CORNER=fast,abstract_$(2)_fast,$$(OPENROAD_RUN) $(SCRIPTS)/abstract.tcl)
	cp $(BANK_ABSTRACT) $$@
$(BANK_DIR)/$(1)/$(BANK)_slow.lib $(BANK_DIR)/$(1)/$(BANK)_typical.lib $(BANK_DIR)/$(1)/$(BANK)_fast.lib: $(BANK_DIR)/$(1)/$(BANK).lef
endef
$(eval $(call bank_views,views,final,$(BANK_DIR)/final.spef))
$(eval $(call bank_views,early,place,))
$(eval $(call bank_views,tree,cts,))

# TOP
$(TOP_DIR)/synth.stamp: $(TOP_RTL) $(SLOW_LIBS) FORCE | $(TOP_DIR)/logs
	$(call stamp,$(TOP_RTL) $(SCRIPTS)/synth.tcl,$(TOP_COMMON) $(SYNTH_SETTINGS))
$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp
	$(call run,$(TOP_ENV),synth,$(YOSYS) -c $(SCRIPTS)/synth.tcl)
	@mv $@.next $@

$(TOP_DIR)/floorplan.stamp: $(TOP_DIR)/synth.v $(BANK_VIEWS) $(SLOW_LIBS) FORCE | $(TOP_DIR)/logs
	$(call stamp,$< $(BANK_VIEWS) flow/sdc/$(TOP).sdc $(SCRIPTS)/load.tcl $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/floorplan_$(TOP).tcl $(SCRIPTS)/pins.tcl $(SCRIPTS)/pins_$(TOP).tcl,$(TOP_COMMON) $(FLOW_SETTINGS) $(TOP_FLOORPLAN) $(LAYOUT_THREADS))
$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.stamp
	$(call run,$(TOP_ENV),floorplan,$(OPENROAD_RUN) $(SCRIPTS)/floorplan.tcl)

$(TOP_DIR)/pdn.stamp: $(TOP_DIR)/floorplan.odb FORCE | $(TOP_DIR)/logs
	$(call stamp,$< $(SCRIPTS)/load.tcl $(SCRIPTS)/pdn.tcl $(SCRIPTS)/pdn_$(TOP).tcl,$(TOP_COMMON) $(FLOW_SETTINGS) $(LAYOUT_THREADS))
$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.stamp
	$(call run,$(TOP_ENV),pdn,$(OPENROAD_RUN) $(SCRIPTS)/pdn.tcl)

$(TOP_DIR)/global_place.stamp: $(TOP_DIR)/pdn.odb FORCE | $(TOP_DIR)/logs
	$(call stamp,$< $(BANK_VIEWS) $(BANK_DIR)/reports/scan_chains.rpt flow/sdc/$(TOP).sdc $(SCRIPTS)/load.tcl $(SCRIPTS)/global_place.tcl $(SCRIPTS)/global_place_$(TOP).tcl $(SCRIPTS)/pins.tcl $(SCRIPTS)/pins_$(TOP).tcl $(SCRIPTS)/scan_stitch.tcl $(SCRIPTS)/scan_nets.tcl,$(TOP_COMMON) $(FLOW_SETTINGS) $(TOP_PLACE) $(LAYOUT_THREADS))
$(TOP_DIR)/global_place.odb: $(TOP_DIR)/global_place.stamp
	$(call run,$(TOP_ENV),global_place,$(OPENROAD_RUN) $(SCRIPTS)/global_place.tcl)
	$(call unmatched,$(TOP_DIR)/logs/global_place.log)

$(TOP_DIR)/place.stamp: $(TOP_DIR)/global_place.odb FORCE | $(TOP_DIR)/logs
	$(call stamp,$< $(BANK_VIEWS) flow/sdc/$(TOP).sdc $(SCRIPTS)/load.tcl $(SCRIPTS)/place.tcl $(SCRIPTS)/routing_layers.tcl,$(TOP_COMMON) $(FLOW_SETTINGS) $(TOP_PLACE) $(LAYOUT_THREADS))
$(TOP_DIR)/place.odb: $(TOP_DIR)/place.stamp
	$(call run,$(TOP_ENV),place,$(OPENROAD_RUN) $(SCRIPTS)/place.tcl)
$(TOP_DIR)/place.png: $(TOP_DIR)/place.odb $(SCRIPTS)/image.tcl
	$(call run,$(TOP_ENV) QT_QPA_PLATFORM=offscreen,image,$(OPENROAD) -no_init -no_splash -exit $(SCRIPTS)/image.tcl)

# LATER STAGES
# From the clock tree on, both corners are loaded, so that hold is repaired at the fast one. The
# hold margins are derived in the design plan (Hold margin): the tree stage repairs to 5 ps on its
# placement estimate, and the global-route stage to 8 ps on its routes. Release 1.0's flat 20 ps at
# both stages bought about 70% of the bank's hold buffers (run r17).
HOLD_MARGIN ?= 8
TREE_HOLD_MARGIN ?= 5

# The tree is built of SLVT buffers. With LVT ones the bank's latest flop had 346 ps of insertion
# at the slow corner, against its 300 ps budget, and 300 ps with SLVT.
CTS_BUFFERS ?= BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
BANK_CTS_OPTIONS ?=
TOP_CTS_OPTIONS ?=

# The top builds its register tree with the tree builder and its trunk to the bank clock pins by
# script, then pads the register tree to the banks' own insertion.
BANK_CTS_SCRIPT := cts.tcl
TOP_CTS_SCRIPT := cts_sibuyan_tlb.tcl
# Hold repair may use the library's delay cells (flow/scripts/hold_repair.tcl), RVT only, the
# slowest flavour.
HOLD_CELLS ?= HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
LATE_SETTINGS = CORNERS='slow fast' HOLD_MARGIN=$(HOLD_MARGIN) TREE_HOLD_MARGIN=$(TREE_HOLD_MARGIN) \
  HOLD_CELLS='$(HOLD_CELLS)'
BANK_LATE_SETTINGS = $(LATE_SETTINGS)

# The top's delay cells go only where 50 ps of setup slack stays, and buffers mend the rest
# (flow/scripts/hold_repair.tcl). In run r21 two HB4xp67 cells on the input path from snp_valid
# left 25 ps at global route and -15.6 ps at sign-off. The clock-gate branch padding and the scan
# order of the tree stage can each be turned off at the top (TOP_GATE_PADS, TOP_SCAN_ORDER).
TOP_HOLD_MARGIN ?= $(HOLD_MARGIN)
TOP_TREE_HOLD_MARGIN ?= $(TREE_HOLD_MARGIN)
TOP_HOLD_CELLS ?= $(HOLD_CELLS)
TOP_HOLD_CELL_SETUP_MARGIN ?= 50
TOP_GATE_PADS ?= 1
TOP_SCAN_ORDER ?= 1
TOP_LATE_SETTINGS = CORNERS='slow fast' HOLD_MARGIN=$(TOP_HOLD_MARGIN) TREE_HOLD_MARGIN=$(TOP_TREE_HOLD_MARGIN) \
  HOLD_CELLS='$(TOP_HOLD_CELLS)' HOLD_CELL_SETUP_MARGIN='$(TOP_HOLD_CELL_SETUP_MARGIN)' \
  GATE_PADS=$(TOP_GATE_PADS) SCAN_ORDER=$(TOP_SCAN_ORDER)

# Global-route overflows left to the detailed router. The top's central channel carries the banks'
# request and response buses, and about a thousand overflows stayed there in r03.
BANK_MAX_OVERFLOW ?= 200
TOP_MAX_OVERFLOW ?= 2000
GDS_FILES := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3

# $(1) level, $(2) level folder, $(3) settings prefix, $(4) GDS of hardened blocks
define later_stages
$(2)/cts.stamp: $(2)/place.odb $$($(3)_LATE_DEPS) $$(FAST_LIBS) FORCE | $(2)/logs
	$$(call stamp,$$< $$($(3)_LATE_DEPS) flow/sdc/$(1).sdc $(SCRIPTS)/load.tcl $(SCRIPTS)/$$($(3)_CTS_SCRIPT) $(SCRIPTS)/clock_leaves.tcl $(SCRIPTS)/hold_repair.tcl $(SCRIPTS)/scan_order.tcl $(SCRIPTS)/scan_nets.tcl,$$($(3)_COMMON) $$($(3)_LATE_VIEWS) $$(FLOW_SETTINGS) $$($(3)_LATE_SETTINGS) CTS_OPTIONS='$$($(3)_CTS_OPTIONS)' CTS_BUFFERS='$$(CTS_BUFFERS)' $$(LAYOUT_THREADS))
$(2)/cts.odb: $(2)/cts.stamp
	$$(call run,$$($(3)_ENV) $$($(3)_LATE_VIEWS) $$($(3)_LATE_SETTINGS) CTS_OPTIONS='$$($(3)_CTS_OPTIONS)' CTS_BUFFERS='$$(CTS_BUFFERS)',cts,$$(OPENROAD_RUN) $(SCRIPTS)/$$($(3)_CTS_SCRIPT))

$(2)/global_route.stamp: $(2)/cts.odb FORCE | $(2)/logs
	$$(call stamp,$$< $$($(3)_LATE_DEPS) flow/sdc/$(1).sdc $(SCRIPTS)/load.tcl $(SCRIPTS)/global_route.tcl $(wildcard $(SCRIPTS)/global_route_$(1).tcl) $(SCRIPTS)/hold_repair.tcl $(SCRIPTS)/violations.tcl $(SCRIPTS)/routing_layers.tcl,$$($(3)_COMMON) $$($(3)_LATE_VIEWS) $$(FLOW_SETTINGS) $$($(3)_LATE_SETTINGS) MAX_OVERFLOW=$$($(3)_MAX_OVERFLOW) $$(LAYOUT_THREADS))
$(2)/global_route.odb: $(2)/global_route.stamp
	$$(call run,$$($(3)_ENV) $$($(3)_LATE_VIEWS) $$($(3)_LATE_SETTINGS) MAX_OVERFLOW=$$($(3)_MAX_OVERFLOW),global_route,$$(OPENROAD_RUN) $(SCRIPTS)/global_route.tcl)

$(2)/route.stamp: $(2)/global_route.odb FORCE | $(2)/logs
	$$(call stamp,$$< $$($(3)_LATE_DEPS) $(SCRIPTS)/load.tcl $(SCRIPTS)/detail_route.tcl,$$($(3)_COMMON) $$($(3)_LATE_VIEWS) $$(FLOW_SETTINGS) $$($(3)_LATE_SETTINGS) $$(LAYOUT_THREADS))
$(2)/route.odb: $(2)/route.stamp
	$$(call run,$$($(3)_ENV) $$($(3)_LATE_VIEWS) $$($(3)_LATE_SETTINGS),detail_route,$$(OPENROAD_RUN) $(SCRIPTS)/detail_route.tcl)

# The last violations are repaired on the routed database, with its extracted parasitics.
$(2)/eco.stamp: $(2)/route.odb FORCE | $(2)/logs
	$$(call stamp,$$< $$($(3)_LATE_DEPS) flow/sdc/$(1).sdc $(SCRIPTS)/load.tcl $(SCRIPTS)/eco.tcl $(SCRIPTS)/eco_apply.tcl $(SCRIPTS)/violations.tcl $(SCRIPTS)/routing_layers.tcl,$$($(3)_COMMON) $$($(3)_LATE_VIEWS) $$(FLOW_SETTINGS) $$($(3)_LATE_SETTINGS) $$(LAYOUT_THREADS))
$(2)/eco.odb: $(2)/eco.stamp
	$$(call run,$$($(3)_ENV) $$($(3)_LATE_VIEWS) $$($(3)_LATE_SETTINGS),eco,$$(OPENROAD_RUN) $(SCRIPTS)/eco.tcl)
	$$(call run,$$($(3)_ENV) $$($(3)_LATE_VIEWS) $$($(3)_LATE_SETTINGS),eco_apply,$$(OPENROAD_RUN) $(SCRIPTS)/eco_apply.tcl)

# Or with new cells, where slew or hold needs them, and the changed nets are routed again.
$(2)/route_repair.stamp: $(2)/route.odb FORCE | $(2)/logs
	$$(call stamp,$$< $$($(3)_LATE_DEPS) flow/sdc/$(1).sdc $(SCRIPTS)/load.tcl $(SCRIPTS)/route_repair.tcl $(SCRIPTS)/hold_repair.tcl $(SCRIPTS)/violations.tcl $(SCRIPTS)/routing_layers.tcl,$$($(3)_COMMON) $$($(3)_LATE_VIEWS) $$(FLOW_SETTINGS) $$($(3)_LATE_SETTINGS) $$(LAYOUT_THREADS))
$(2)/route_repair.odb: $(2)/route_repair.stamp
	$$(call run,$$($(3)_ENV) $$($(3)_LATE_VIEWS) $$($(3)_LATE_SETTINGS),route_repair,$$(OPENROAD_RUN) $(SCRIPTS)/route_repair.tcl)

# Then the last misses, on the repaired database, with only the nets that the edits touch routed
# again. The route repair's last router markers name nets to route again too.
$(2)/route_eco.stamp: $(2)/route_repair.odb FORCE | $(2)/logs
	$$(call stamp,$$< $(2)/reports/route_repair_drc.rpt $$($(3)_LATE_DEPS) flow/sdc/$(1).sdc $(SCRIPTS)/load.tcl $(SCRIPTS)/route_eco.tcl $(SCRIPTS)/eco_figures.tcl $(SCRIPTS)/clock_leaves.tcl $(SCRIPTS)/route_midpoint.tcl $(SCRIPTS)/violations.tcl $(SCRIPTS)/routing_layers.tcl,$$($(3)_COMMON) $$($(3)_LATE_VIEWS) $$(FLOW_SETTINGS) $$($(3)_LATE_SETTINGS) $$(ROUTE_ECO_SETTINGS) $$(LAYOUT_THREADS))
$(2)/route_eco.odb: $(2)/route_eco.stamp
	$$(call run,$$($(3)_ENV) $$($(3)_LATE_VIEWS) $$($(3)_LATE_SETTINGS) $$(ROUTE_ECO_SETTINGS),route_eco,$$(OPENROAD_RUN) $(SCRIPTS)/route_eco.tcl)

# And the nets that the route ECO leaves near the slew limit get their long runs moved to M6 and M7
# in their own global routes; every net is then routed again in its global route.
$(2)/wire_eco.stamp: $(2)/route_eco.odb FORCE | $(2)/logs
	$$(call stamp,$$< $$($(3)_LATE_DEPS) flow/sdc/$(1).sdc $(SCRIPTS)/load.tcl $(SCRIPTS)/wire_eco.tcl $(SCRIPTS)/eco_figures.tcl $(SCRIPTS)/clock_leaves.tcl $(SCRIPTS)/violations.tcl $(SCRIPTS)/routing_layers.tcl,$$($(3)_COMMON) $$($(3)_LATE_VIEWS) $$(FLOW_SETTINGS) $$($(3)_LATE_SETTINGS) $$(WIRE_ECO_SETTINGS) $$(LAYOUT_THREADS))
$(2)/wire_eco.odb: $(2)/wire_eco.stamp
	$$(call run,$$($(3)_ENV) $$($(3)_LATE_VIEWS) $$($(3)_LATE_SETTINGS) $$(WIRE_ECO_SETTINGS),wire_eco,$$(OPENROAD_RUN) $(SCRIPTS)/wire_eco.tcl)

$(2)/final.stamp: $(2)/$($(3)_FINAL_SOURCE).odb $$($(3)_REPORT_DEPS) FORCE | $(2)/logs
	$$(call stamp,$$< $$($(3)_REPORT_DEPS) flow/sdc/$(1).sdc $(SCRIPTS)/load.tcl $(SCRIPTS)/final.tcl,$$($(3)_COMMON) $$($(3)_REPORT_VIEWS) $$(FLOW_SETTINGS) $$($(3)_LATE_SETTINGS) FINAL_SOURCE=$($(3)_FINAL_SOURCE) $$(LAYOUT_THREADS))
$(2)/final.odb: $(2)/final.stamp
	$$(call run,$$($(3)_ENV) $$($(3)_REPORT_VIEWS) $$($(3)_LATE_SETTINGS) FINAL_SOURCE=$($(3)_FINAL_SOURCE),final,$$(OPENROAD_RUN) $(SCRIPTS)/final.tcl)
# The final stage writes these beside its database. The empty recipe makes make read their dates
# again once the database is remade; without it a rebuilt layout kept the GDS of the run before.
$(2)/final.def $(2)/final.v $(2)/final.spef: $(2)/final.odb ;

# The layer table's LEF paths count from the DEF's folder, so it is made beside the DEF. The SRAMs
# have no layout in the kit and stay empty cells in the stream.
$(2)/final.gds: $(2)/final.def $(4)
	$$(PYTHON_EXE) $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(2)/klayout.lyt --lef-files $$(TECH_LEF) $$(CELL_LEFS) $$($(3)_MACRO_LEFS) \
	  --reference-dir $(2) > $(2)/logs/gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) -rd in_def=$(2)/final.def \
	  -rd in_files="$$(GDS_FILES) $(4)" -rd seal_file="" -rd out_file=$(2)/final.next.gds \
	  -rd tech_file=$(2)/klayout.lyt -rd layer_map="" -r $$(FLOW_HOME)/util/def2stream.py >> $(2)/logs/gds.log 2>&1 \
	  || { tail -20 $(2)/logs/gds.log; exit 1; }
	@mv $(2)/final.next.gds $$@

$(2)/final.png: $(2)/final.odb $(SCRIPTS)/image.tcl
	$$(call run,$$($(3)_ENV) QT_QPA_PLATFORM=offscreen STAGE=final,image_final,$$(OPENROAD) -no_init -no_splash -exit $(SCRIPTS)/image.tcl)
endef

# The final database is the ECO's. The routed top had 121 pins over the slew limit, which flavour
# swaps cannot mend, so its route repair adds cells and routes the top again, and its route ECO
# then mends the clock outliers and the slew that the new routes left. The wire ECO moves the long
# runs (10 um and more) of each net within 70 ps of the 320 ps limit to M6 and M7 in its global
# route, and routes the level again. Its second pass is the same stage on the first pass's result,
# for the nets that the new routes left near the limit: in run r14 the first pass took every net
# that it selected under 266 ps, but one that it had not selected rose from 206 to 324 ps, since its
# M3 run along the west edge had new neighbours; the second pass took it to 186 ps and left no pin
# over the limit. Both passes also move up the nets of the paths into output ports with less than
# WIRE_ECO_PORT_SLACK of setup slack. TOP_FINAL_SOURCE names the stage that the final database comes
# from: route_eco, wire_eco, wire_eco_2/wire_eco, clock_eco, hold_eco or slew_eco.
BANK_FINAL_SOURCE ?= eco
TOP_FINAL_SOURCE ?= slew_eco
# The route ECO splits each clk net above the leaves whose slew at SS exceeds ROUTE_ECO_TREE_SLEW
# with a buffer of the tree's own kind (flow/scripts/route_eco.tcl).
ROUTE_ECO_TREE_SLEW ?= 250
ROUTE_ECO_TREE_CELL ?= BUFx12f_ASAP7_75t_SL
ROUTE_ECO_SETTINGS = ROUTE_ECO_TREE_SLEW=$(ROUTE_ECO_TREE_SLEW) ROUTE_ECO_TREE_CELL=$(ROUTE_ECO_TREE_CELL)
WIRE_ECO_SLEW ?= 250
WIRE_ECO_PROMOTE_UM ?= 10
WIRE_ECO_WIDEN ?= 2
WIRE_ECO_PORT_SLACK ?= 40
WIRE_ECO_SETTINGS = WIRE_ECO_SLEW=$(WIRE_ECO_SLEW) WIRE_ECO_PROMOTE_UM=$(WIRE_ECO_PROMOTE_UM) \
  WIRE_ECO_WIDEN=$(WIRE_ECO_WIDEN) WIRE_ECO_PORT_SLACK=$(WIRE_ECO_PORT_SLACK)

# The second pass works in a folder of its own, where the first pass's database stands as the
# stage's input under the route ECO's name, so that the stage's script serves both passes as it is.
TOP_WIRE_ECO_2 := $(TOP_DIR)/wire_eco_2
$(TOP_WIRE_ECO_2)/logs:
	mkdir -p $@ $(TOP_WIRE_ECO_2)/reports
$(TOP_WIRE_ECO_2)/route_eco.odb: $(TOP_DIR)/wire_eco.odb | $(TOP_WIRE_ECO_2)/logs
	cp $< $@
$(TOP_WIRE_ECO_2)/wire_eco.stamp: $(TOP_WIRE_ECO_2)/route_eco.odb FORCE | $(TOP_WIRE_ECO_2)/logs
	$(call stamp,$< $(TOP_LATE_DEPS) flow/sdc/$(TOP).sdc $(SCRIPTS)/load.tcl $(SCRIPTS)/wire_eco.tcl $(SCRIPTS)/eco_figures.tcl $(SCRIPTS)/clock_leaves.tcl $(SCRIPTS)/violations.tcl $(SCRIPTS)/routing_layers.tcl,$(TOP_COMMON) $(TOP_LATE_VIEWS) $(FLOW_SETTINGS) $(TOP_LATE_SETTINGS) $(WIRE_ECO_SETTINGS) $(LAYOUT_THREADS))
$(TOP_WIRE_ECO_2)/wire_eco.odb: $(TOP_WIRE_ECO_2)/wire_eco.stamp
	$(call run,$(TOP_ENV) $(TOP_LATE_VIEWS) $(TOP_LATE_SETTINGS) $(WIRE_ECO_SETTINGS) LEVEL_DIR=$(TOP_WIRE_ECO_2),wire_eco,$(OPENROAD_RUN) $(SCRIPTS)/wire_eco.tcl)

# The clock ECO works on the second pass's database: it balances the banks' trunk, the top's SRAM
# clocks and the pclk leaf copies on the routed clock arrivals, and puts hold cells on the input
# paths (flow/scripts/clock_eco.tcl). CLOCK_ECO_SKEW is the plan's skew limit and
# CLOCK_ECO_INSERTION its budget from the clk pin to each bank's clock pin, which the trunk pads
# keep CLOCK_ECO_INSERTION_MARGIN under.
# The clock ECO and the hold ECO read the bank's final views, as sign-off does: the bank is routed
# by the time the top reaches them, and the tree views' clock-to-output and clock tree paths differ
# from the routed bank's by tens of ps.
CLOCK_ECO_SOURCE ?= wire_eco_2/wire_eco
CLOCK_ECO_SKEW ?= 100
CLOCK_ECO_MARGIN ?= 5
CLOCK_ECO_INSERTION ?= 250
CLOCK_ECO_INSERTION_MARGIN ?= 5
CLOCK_ECO_HOLD_MARGIN ?= 25
CLOCK_ECO_HOLD_CELL ?= HB1xp67_ASAP7_75t_R
CLOCK_ECO_SETTINGS = CLOCK_ECO_SOURCE=$(CLOCK_ECO_SOURCE) CLOCK_ECO_SKEW=$(CLOCK_ECO_SKEW) \
  CLOCK_ECO_MARGIN=$(CLOCK_ECO_MARGIN) CLOCK_ECO_INSERTION=$(CLOCK_ECO_INSERTION) \
  CLOCK_ECO_INSERTION_MARGIN=$(CLOCK_ECO_INSERTION_MARGIN) CLOCK_ECO_HOLD_MARGIN=$(CLOCK_ECO_HOLD_MARGIN) \
  CLOCK_ECO_HOLD_CELL=$(CLOCK_ECO_HOLD_CELL)
$(TOP_DIR)/clock_eco.stamp: $(TOP_DIR)/$(CLOCK_ECO_SOURCE).odb $(TOP_REPORT_DEPS) FORCE | $(TOP_DIR)/logs
	$(call stamp,$< $(TOP_REPORT_DEPS) flow/sdc/$(TOP).sdc $(SCRIPTS)/load.tcl $(SCRIPTS)/clock_eco.tcl $(SCRIPTS)/eco_figures.tcl $(SCRIPTS)/clock_leaves.tcl $(SCRIPTS)/violations.tcl,$(TOP_COMMON) $(TOP_REPORT_VIEWS) $(FLOW_SETTINGS) $(TOP_LATE_SETTINGS) $(CLOCK_ECO_SETTINGS) $(LAYOUT_THREADS))
$(TOP_DIR)/clock_eco.odb: $(TOP_DIR)/clock_eco.stamp
	$(call run,$(TOP_ENV) $(TOP_REPORT_VIEWS) $(TOP_LATE_SETTINGS) $(CLOCK_ECO_SETTINGS),clock_eco,$(OPENROAD_RUN) $(SCRIPTS)/clock_eco.tcl)

# The hold ECO repairs clock and signal slew, hold, and setup on the clock ECO's routed and
# extracted database (flow/scripts/hold_eco.tcl). Its slew bounds are at SS and lie below sign-off's
# limits with a margin: sign-off holds clock pins to 60 ps at TT, which a leaf's wire makes about the
# same at SS (r27: 70.2 ps at SS, 65.2 ps at TT on one pin), and every pin to 320 ps.
HOLD_ECO_SOURCE ?= clock_eco
HOLD_ECO_MARGIN ?= 8
HOLD_ECO_CLOCK_SLEW ?= 55
HOLD_ECO_SLEW ?= 290
HOLD_ECO_SLEW_CELL ?= BUFx6f_ASAP7_75t_L
HOLD_ECO_SETUP_TARGET ?= 10
HOLD_ECO_SETTINGS = HOLD_ECO_SOURCE=$(HOLD_ECO_SOURCE) HOLD_ECO_MARGIN=$(HOLD_ECO_MARGIN) \
  CLOCK_ECO_SKEW=$(CLOCK_ECO_SKEW) CLOCK_ECO_MARGIN=$(CLOCK_ECO_MARGIN) \
  HOLD_ECO_CLOCK_SLEW=$(HOLD_ECO_CLOCK_SLEW) HOLD_ECO_SLEW=$(HOLD_ECO_SLEW) HOLD_ECO_SLEW_CELL=$(HOLD_ECO_SLEW_CELL) \
  HOLD_ECO_SETUP_TARGET=$(HOLD_ECO_SETUP_TARGET)
$(TOP_DIR)/hold_eco.stamp: $(TOP_DIR)/$(HOLD_ECO_SOURCE).odb $(TOP_REPORT_DEPS) FORCE | $(TOP_DIR)/logs
	$(call stamp,$< $(TOP_REPORT_DEPS) flow/sdc/$(TOP).sdc $(SCRIPTS)/load.tcl $(SCRIPTS)/hold_eco.tcl $(SCRIPTS)/hold_repair.tcl $(SCRIPTS)/clock_leaves.tcl $(SCRIPTS)/setup_recovery.tcl $(SCRIPTS)/route_midpoint.tcl $(SCRIPTS)/eco_figures.tcl $(SCRIPTS)/violations.tcl,$(TOP_COMMON) $(TOP_REPORT_VIEWS) $(FLOW_SETTINGS) $(TOP_LATE_SETTINGS) $(HOLD_ECO_SETTINGS) $(LAYOUT_THREADS))
$(TOP_DIR)/hold_eco.odb: $(TOP_DIR)/hold_eco.stamp
	$(call run,$(TOP_ENV) $(TOP_REPORT_VIEWS) $(TOP_LATE_SETTINGS) $(HOLD_ECO_SETTINGS),hold_eco,$(OPENROAD_RUN) $(SCRIPTS)/hold_eco.tcl)

# The slew ECO gives the drivers of pins that the hold ECO's routes leave over SLEW_ECO_LIMIT at SS a
# faster flavour of their cell, with no new placement or route, where hold stays at HOLD_ECO_MARGIN
# (flow/scripts/slew_eco.tcl). The limit lies 15 ps under sign-off's 320 ps.
SLEW_ECO_LIMIT ?= 305
SLEW_ECO_SETTINGS = SLEW_ECO_LIMIT=$(SLEW_ECO_LIMIT) HOLD_ECO_MARGIN=$(HOLD_ECO_MARGIN)
$(TOP_DIR)/slew_eco.stamp: $(TOP_DIR)/hold_eco.odb $(TOP_REPORT_DEPS) FORCE | $(TOP_DIR)/logs
	$(call stamp,$< $(TOP_DIR)/hold_eco_after.spef $(TOP_REPORT_DEPS) flow/sdc/$(TOP).sdc $(SCRIPTS)/load.tcl $(SCRIPTS)/slew_eco.tcl $(SCRIPTS)/setup_recovery.tcl $(SCRIPTS)/eco_figures.tcl $(SCRIPTS)/violations.tcl,$(TOP_COMMON) $(TOP_REPORT_VIEWS) $(FLOW_SETTINGS) $(TOP_LATE_SETTINGS) $(SLEW_ECO_SETTINGS) $(LAYOUT_THREADS))
$(TOP_DIR)/slew_eco.odb: $(TOP_DIR)/slew_eco.stamp
	$(call run,$(TOP_ENV) $(TOP_REPORT_VIEWS) $(TOP_LATE_SETTINGS) $(SLEW_ECO_SETTINGS),slew_eco,$(OPENROAD_RUN) $(SCRIPTS)/slew_eco.tcl)

BANK_MACRO_LEFS = $(SRAM_LEFS)
TOP_MACRO_LEFS = $(SRAM_LEFS) $(BANK_DIR)/abstract/$(BANK).lef
$(eval $(call later_stages,$(BANK),$(BANK_DIR),BANK,))
$(eval $(call later_stages,$(TOP),$(TOP_DIR),TOP,$(BANK_DIR)/final.gds))

# TOP VIEWS
# Each core places the whole block as one macro, so the top gets a LEF and one Liberty view a
# corner too, from its final database and parasitics, on the bank's final views. Having no
# abstract from its placed pins, the top's is written from the final database, and each timing
# session checks it against that database.
TOP_FINAL_VIEWS := $(addprefix $(TOP_DIR)/views/$(TOP),.lef _slow.lib _typical.lib _fast.lib)
TOP_VIEW_SETTINGS = TYPICAL_LIBS='$(TYPICAL_LIBS)' \
  SLOW_MACRO_LIBS='$(SRAM_LIBS) $(BANK_DIR)/views/$(BANK)_slow.lib' \
  TYPICAL_MACRO_LIBS='$(SRAM_LIBS) $(BANK_DIR)/views/$(BANK)_typical.lib' \
  FAST_MACRO_LIBS='$(SRAM_LIBS) $(BANK_DIR)/views/$(BANK)_fast.lib'
TOP_VIEW_ENV = $(TOP_ENV) $(TOP_VIEW_SETTINGS) ABSTRACT_SOURCE=final ABSTRACT_LEF=$(TOP_DIR)/views/$(TOP).lef \
  VIEW_DIR=$(TOP_DIR)/views
$(TOP_DIR)/views:
	mkdir -p $@/logs
$(TOP_DIR)/views/abstract.stamp: $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(BANK_FINAL_VIEWS) $(FAST_LIBS) $(TYPICAL_LIBS) FORCE | $(TOP_DIR)/logs $(TOP_DIR)/views
	$(call stamp,$< $(TOP_DIR)/final.spef $(BANK_FINAL_VIEWS) flow/sdc/$(TOP).sdc $(SCRIPTS)/load.tcl $(SCRIPTS)/final_lef.tcl $(SCRIPTS)/abstract.tcl,$(TOP_COMMON) $(FLOW_SETTINGS) $(TOP_VIEW_SETTINGS) $(LAYOUT_THREADS))
$(TOP_DIR)/views/$(TOP).lef: $(TOP_DIR)/views/abstract.stamp
	$(call run,$(TOP_VIEW_ENV),final_lef,$(OPENROAD_RUN) $(SCRIPTS)/final_lef.tcl)
	$(call run,$(TOP_VIEW_ENV) CORNER=slow,abstract_final_slow,$(OPENROAD_RUN) $(SCRIPTS)/abstract.tcl)
	$(call run,$(TOP_VIEW_ENV) CORNER=typical,abstract_final_typical,$(OPENROAD_RUN) $(SCRIPTS)/abstract.tcl)
	$(call run,$(TOP_VIEW_ENV) CORNER=fast,abstract_final_fast,$(OPENROAD_RUN) $(SCRIPTS)/abstract.tcl)
$(TOP_DIR)/views/$(TOP)_slow.lib $(TOP_DIR)/views/$(TOP)_typical.lib $(TOP_DIR)/views/$(TOP)_fast.lib: $(TOP_DIR)/views/$(TOP).lef

# TARGETS
bank-synth: $(BANK_DIR)/synth.v
bank-floorplan: $(BANK_DIR)/floorplan.odb
bank-pdn: $(BANK_DIR)/pdn.odb
bank-global-place: $(BANK_DIR)/global_place.odb
bank-place: $(BANK_DIR)/place.odb $(BANK_DIR)/place.png
bank-cts: $(BANK_DIR)/cts.odb
bank-global-route: $(BANK_DIR)/global_route.odb
bank-route: $(BANK_DIR)/route.odb
bank-eco: $(BANK_DIR)/eco.odb
bank-final: $(BANK_DIR)/final.odb $(BANK_DIR)/final.gds $(BANK_DIR)/final.png
bank-abstract: $(BANK_FINAL_VIEWS)
bank-early-views: $(BANK_VIEWS)
bank: bank-final bank-abstract
top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn: $(TOP_DIR)/pdn.odb
top-global-place: $(TOP_DIR)/global_place.odb
top-place: $(TOP_DIR)/place.odb $(TOP_DIR)/place.png
top-cts: $(TOP_DIR)/cts.odb
top-global-route: $(TOP_DIR)/global_route.odb
top-route: $(TOP_DIR)/route.odb
top-eco: $(TOP_DIR)/eco.odb
top-route-repair: $(TOP_DIR)/route_repair.odb
top-route-eco: $(TOP_DIR)/route_eco.odb
top-wire-eco: $(TOP_DIR)/wire_eco.odb
top-wire-eco-2: $(TOP_WIRE_ECO_2)/wire_eco.odb
top-clock-eco: $(TOP_DIR)/clock_eco.odb
top-hold-eco: $(TOP_DIR)/hold_eco.odb
top-slew-eco: $(TOP_DIR)/slew_eco.odb
top-final: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds $(TOP_DIR)/final.png
top-abstract: $(TOP_FINAL_VIEWS)
top: top-final

flow-clean:
	rm -rf $(BANK_DIR) $(TOP_DIR)

FORCE:

.PHONY: FORCE bank-synth bank-floorplan bank-pdn bank-global-place bank-place bank-cts bank-global-route \
  bank-route bank-eco bank-final bank-abstract bank-early-views bank top-synth top-floorplan top-pdn top-global-place top-place \
  top-cts top-global-route top-route top-eco top-route-repair top-route-eco top-wire-eco top-wire-eco-2 top-clock-eco top-hold-eco top-slew-eco top-final top-abstract top flow-clean
