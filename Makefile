# ============================================================================
# Makefile: synthesis and layout of both detector levels
# ============================================================================
# The tools that run each step are named in tools/tools.mk (see
# tools/README.rst). Every step writes its log to build/LEVEL/logs.

SHELL        := /bin/bash
THREADS      ?= 4
BUILD        := build
LEVELS       := sd_tile sd_top
CORNERS      := slow typical fast
MODES        := func shift
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR THREADS

include tools/tools.mk

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all synth floorplan place views ci-flow equiv equiv-final pictures figures clean FORCE \
        ci cases cases-check test-checks cts route final handoff cell-report cell-report-record port-timing signoff route-pictures \
        $(foreach level,$(LEVELS),$(level)-synth $(level)-floorplan $(level)-place $(level)-checks \
          $(level)-floorplan-check $(level)-cell-check $(level)-cts $(level)-route $(level)-final)

all: place

# ----------------------------------------------------------------------------
# Kit and cells
# ----------------------------------------------------------------------------

LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# SS Liberty of the three thresholds, kit cells first since they set the units
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
                 $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*)))
FAST_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
                 $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*)))
TYPICAL_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
                 $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*)))
KIT_LEFS  := $(LEF_DIR)/asap7_tech_1x_201209.lef \
             $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS   := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SRAM_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_32x46.lib
SRAM_LEFS := $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeregfile_32x46.lef

CELL_LIST := $(BUILD)/cells/approved.txt

$(CELL_LIST): scripts/cell_list.py scripts/kit_cells.py
	@echo "approved cells"
	@mkdir -p $(@D)
	@python3 scripts/cell_list.py --out $(@D) > $(@D)/cell_list.log || { cat $(@D)/cell_list.log; false; }

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

TILE_VIEWS := $(BUILD)/sd_tile/views

sd_tile_RTL      := $(wildcard rtl/common/*.sv rtl/tile/*.sv)
sd_tile_LIBS     := $(SLOW_LIBS) $(SRAM_LIBS)
sd_tile_LEFS     := $(KIT_LEFS) $(SRAM_LEFS)
sd_tile_BLACKBOX :=
sd_tile_HALO     := 2.16 2.16
sd_tile_FINAL_INPUT := 5_2_route
sd_tile_CLOCK    := core_clk

# The top reads the tile as a block with its placed views
sd_top_RTL       := $(sd_tile_RTL) $(wildcard rtl/top/*.sv)
sd_top_LIBS      := $(SLOW_LIBS) $(TILE_VIEWS)/sd_tile_slow.lib
sd_top_LEFS      := $(KIT_LEFS) $(TILE_VIEWS)/sd_tile.lef
sd_top_BLACKBOX  := sd_tile
sd_top_HALO      := 4.05 1.08
sd_top_FINAL_INPUT  := 5_3_eco

# The tree and routing repair at the slow and fast corners
sd_tile_CORNER_LIBS := $(SLOW_LIBS) $(FAST_LIBS) $(SRAM_LIBS)
sd_top_CORNER_LIBS  := $(SLOW_LIBS) $(FAST_LIBS) $(TILE_VIEWS)/sd_tile_slow.lib $(TILE_VIEWS)/sd_tile_fast.lib

# Layouts merged into the GDS: the kit's cells, and at the top the routed
# tile. The SRAM macros have no layout.
sd_tile_GDS := $(KIT_GDS)
sd_top_GDS  := $(KIT_GDS) $(BUILD)/sd_tile/6_final.gds
sd_tile_GDS_LEFS := $(sd_tile_LEFS)
sd_top_GDS_LEFS  := $(KIT_LEFS) $(TILE_VIEWS)/sd_tile.lef

FLOW_COMMON := flow/common/setup.tcl flow/common/procs.tcl flow/common/scan.tcl tools/hooks/layout.tcl

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp holds the md5 sums of a step's inputs and the level's settings. It
# is rewritten only when they change, so a step reruns when the content of
# its inputs changes and not when their dates do.

$(BUILD)/%.md5: FORCE
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo "halo $($(firstword $(subst /, ,$*))_HALO)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $@ changed"; fi

FORCE:

define step_inputs
$(BUILD)/$(1)/stamps/synth.md5: $($(1)_RTL) $($(1)_LIBS) $($(1)_LEFS) constraints/$(1).sdc \
    tools/synth.tcl $(CELL_LIST)
$(BUILD)/$(1)/stamps/floorplan.md5: $(BUILD)/$(1)/1_synth.v $($(1)_LIBS) $($(1)_LEFS) \
    constraints/$(1).sdc $(CELL_LIST) $(FLOW_COMMON) flow/common/floorplan.tcl \
    flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl
$(BUILD)/$(1)/stamps/pdn.md5: $(BUILD)/$(1)/2_floorplan.odb $(FLOW_COMMON) flow/common/pdn.tcl \
    flow/$(1)/setup.tcl flow/$(1)/pdn.tcl
$(BUILD)/$(1)/stamps/place.md5: $(BUILD)/$(1)/2_pdn.odb $($(1)_LIBS) constraints/$(1).sdc \
    $(CELL_LIST) $(FLOW_COMMON) flow/common/place.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl \
    flow/$(1)/eco.tcl
$(BUILD)/$(1)/stamps/checks.md5: $(BUILD)/$(1)/3_place.odb $($(1)_LIBS) constraints/$(1).sdc \
    $(CELL_LIST) $(FLOW_COMMON) flow/common/checks.tcl
$(BUILD)/$(1)/stamps/cts.md5: $(BUILD)/$(1)/3_place.odb $($(1)_CORNER_LIBS) constraints/$(1).sdc \
    $(CELL_LIST) $(FLOW_COMMON) flow/common/cts.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl \
    flow/$(1)/cts.tcl
$(BUILD)/$(1)/stamps/route.md5: $(BUILD)/$(1)/4_cts.odb $($(1)_CORNER_LIBS) constraints/$(1).sdc \
    $(CELL_LIST) $(FLOW_COMMON) flow/common/route.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl
$(BUILD)/$(1)/stamps/final.md5: $(BUILD)/$(1)/$($(1)_FINAL_INPUT).odb $($(1)_CORNER_LIBS) \
    constraints/$(1).sdc $(CELL_LIST) $(FLOW_COMMON) flow/common/final.tcl flow/$(1)/setup.tcl
$(BUILD)/$(1)/stamps/gds.md5: $(BUILD)/$(1)/6_final.def $($(1)_GDS) $($(1)_GDS_LEFS) flow/common/gds.py
endef
$(foreach level,$(LEVELS),$(eval $(call step_inputs,$(level))))

$(BUILD)/sd_tile/stamps/views.md5: $(BUILD)/sd_tile/6_final.odb $(BUILD)/sd_tile/6_final_slow.spef \
    $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS) $(SRAM_LIBS) constraints/sd_tile.sdc \
    $(CELL_LIST) $(FLOW_COMMON) flow/common/views.tcl
$(BUILD)/sd_tile/stamps/equiv.md5: $(BUILD)/sd_tile/1_synth.v $(sd_tile_RTL) $(sd_tile_LIBS) tools/tools.mk

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# Fails the step on a missing log or on a message that the tools file lists
define log_check
	@test -s $(1) || { echo "$(1): no log"; false; }
	@if grep -E '$(2)' $(1); then echo "$(1): the messages above fail the step"; false; fi
endef

# A layout step: $(1) level, $(2) script, $(3) log name, $(4) settings
define layout_step
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "layout $(1) $(3)"
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) CELL_LIST=$(CELL_LIST) MACRO_PLACE_HALO="$($(1)_HALO)" \
	    TILE_VIEWS=$(TILE_VIEWS) $(4) $(LAYOUT_CMD) flow/common/$(2).tcl \
	    > $(BUILD)/$(1)/logs/$(3).log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/$(3).log; false; }
	$(call log_check,$(BUILD)/$(1)/logs/$(3).log,$(LAYOUT_LOG_FAIL))
endef

# Synthesis, with a stage folder for the equivalence check
$(BUILD)/%/1_synth.v: $(BUILD)/%/stamps/synth.md5
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "synthesis $*"
	@rm -rf $(@D)/stages
	@SYNTH_TOP=$* SYNTH_RTL="$($*_RTL)" SYNTH_SDC=constraints/$*.sdc SYNTH_LIBS="$($*_LIBS)" \
	    SYNTH_LEFS="$($*_LEFS)" SYNTH_RC=$(PLATFORM_DIR)/setRC.tcl SYNTH_CELLS=$(CELL_LIST) \
	    SYNTH_BLACKBOX="$($*_BLACKBOX)" SYNTH_NETLIST=$@ SYNTH_STAGES=$(@D)/stages \
	    SYNTH_REPORTS=$(@D)/reports SYNTH_THREADS=$(THREADS) \
	    $(SYNTH_CMD) > $(@D)/logs/synth.log 2>&1 || { tail -20 $(@D)/logs/synth.log; false; }
	$(call log_check,$(@D)/logs/synth.log,$(SYNTH_LOG_FAIL))

# Floorplan: outline, macros, pins, taps and scan flops
$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/stamps/floorplan.md5
	$(call layout_step,$*,floorplan,floorplan)

# Power grid
$(BUILD)/%/2_pdn.odb: $(BUILD)/%/stamps/pdn.md5
	$(call layout_step,$*,pdn,pdn)

# Placement, scan stitching and timing repair
$(BUILD)/%/3_place.odb: $(BUILD)/%/stamps/place.md5
	$(call layout_step,$*,place,place)

# Constraints, macros and supplies in the sign-off modes
$(BUILD)/%/checks.ok: $(BUILD)/%/stamps/checks.md5
	$(call layout_step,$*,checks,checks_func,SDC_MODE=func)
	$(call layout_step,$*,checks,checks_shift,SDC_MODE=shift)
	@touch $@

# Clock tree, then timing repair at the slow and fast corners
$(BUILD)/%/4_cts.odb: $(BUILD)/%/stamps/cts.md5
	$(call layout_step,$*,cts,cts,CORNERS="slow fast")

# Global and detailed routing
$(BUILD)/%/5_2_route.odb: $(BUILD)/%/stamps/route.md5
	$(call layout_step,$*,route,route,CORNERS="slow fast")

# Timing ECO of the top on the extracted routed database
$(BUILD)/sd_top/stamps/eco.md5: $(BUILD)/sd_top/5_2_route.odb $(sd_top_CORNER_LIBS) \
    constraints/sd_top.sdc $(CELL_LIST) $(FLOW_COMMON) flow/sd_top/route_eco.tcl flow/sd_top/setup.tcl \
    flow/sd_top/clock.tcl

$(BUILD)/sd_top/5_3_eco.odb: $(BUILD)/sd_top/stamps/eco.md5
	@echo "layout sd_top eco"
	@LEVEL=sd_top BUILD_DIR=$(BUILD)/sd_top CELL_LIST=$(CELL_LIST) MACRO_PLACE_HALO="$(sd_top_HALO)" \
	    TILE_VIEWS=$(TILE_VIEWS) CORNERS="slow fast" $(LAYOUT_CMD) flow/sd_top/route_eco.tcl \
	    > $(BUILD)/sd_top/logs/eco.log 2>&1 || { tail -20 $(BUILD)/sd_top/logs/eco.log; false; }
	$(call log_check,$(BUILD)/sd_top/logs/eco.log,$(LAYOUT_LOG_FAIL))

# Fill, extraction, parasitics of each corner and the final netlist
$(BUILD)/%/6_final.odb: $(BUILD)/%/stamps/final.md5
	$(call layout_step,$*,final,final,CORNERS="slow fast")

$(BUILD)/%/6_final.def $(BUILD)/%/6_final.v $(BUILD)/%/6_final_slow.spef $(BUILD)/%/6_final_fast.spef \
    $(BUILD)/%/6_final_typical.spef: $(BUILD)/%/6_final.odb
	@test -s $@

# Routed layout merged with the cells' and blocks' layouts
$(BUILD)/%/6_final.gds: $(BUILD)/%/stamps/gds.md5
	@echo "gds $*"
	@DEF_FILE=$(BUILD)/$*/6_final.def GDS_FILE=$@ DESIGN=$* LEFS="$($*_GDS_LEFS)" \
	    GDS_FILES="$($*_GDS)" LAYER_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_ALLOW_EMPTY='fake.*' \
	    $(GDS_CMD) flow/common/gds.py > $(BUILD)/$*/logs/gds.log 2>&1 \
	    || { tail -20 $(BUILD)/$*/logs/gds.log; rm -f $@; false; }

# Abstract and timing views of the routed tile, one corner a run
$(TILE_VIEWS)/sd_tile_%.lib: $(BUILD)/sd_tile/stamps/views.md5
	$(call layout_step,sd_tile,views,views_$*,CORNER=$* SDC_VIEWS=1)

$(TILE_VIEWS)/sd_tile.lef: $(TILE_VIEWS)/sd_tile_slow.lib

# Equivalence of the tile netlist with the RTL, in the real build folder
REAL_BUILD = $(shell mkdir -p $(BUILD) && realpath $(BUILD))

$(BUILD)/sd_tile/equiv/result.txt: $(BUILD)/sd_tile/stamps/equiv.md5
	$(call equiv_check,sd_tile,$(REAL_BUILD)/sd_tile/1_synth.v,$(REAL_BUILD)/sd_tile/stages,$\
	    $(sd_tile_CLOCK),$(abspath $(sd_tile_RTL)),$(sd_tile_LIBS),$(REAL_BUILD)/sd_tile/equiv)

# The routed tile netlist against the RTL, so that every compare point has a
# proof and none rests on random cycles
$(BUILD)/sd_tile/equiv_final/result.txt: $(BUILD)/sd_tile/6_final.v $(BUILD)/sd_tile/1_synth.v $(sd_tile_RTL)
	$(call equiv_check,sd_tile,$(REAL_BUILD)/sd_tile/6_final.v,$(REAL_BUILD)/sd_tile/stages,$\
	    $(sd_tile_CLOCK),$(abspath $(sd_tile_RTL)),$(sd_tile_LIBS),$(REAL_BUILD)/sd_tile/equiv_final)

equiv-final: $(BUILD)/sd_tile/equiv_final/result.txt

# ----------------------------------------------------------------------------
# Revision 2 of the top: functional ECO on the routed release 1.1 database
# ----------------------------------------------------------------------------
# rtl/, constraints/ and flow/sd_top/ still build release 1.1. The patch in
# eco/ is applied to a copy of the RTL and testbench, the copy is synthesised
# with the same script and cells, and flow/sd_top_rev2/ carries the changed
# registers' cones into the routed top (specification, section 10).

REV2        := $(BUILD)/sd_top_rev2
REV2_SOURCE := $(BUILD)/eco/source
REV2_PATCH  := eco/rev2.patch
sd_top_rev2_RTL := $(addprefix $(REV2_SOURCE)/,$(sd_top_RTL))

# Registers whose next state the patch changes only under rare inputs (a
# read of one address), which the cone matching's random patterns miss
REV2_CHANGED := u_ahb_registers.ahb_rdata[0] u_ahb_registers.ahb_rdata[1] u_ahb_registers.ahb_rdata[2]

$(BUILD)/eco/stamps/source.md5: $(sd_top_RTL) $(wildcard rtl/models/*.sv) tb/sd_top_tb.sv $(REV2_PATCH)

$(REV2_SOURCE)/applied: $(BUILD)/eco/stamps/source.md5
	@echo "patch $(REV2_PATCH)"
	@rm -rf $(REV2_SOURCE) && mkdir -p $(REV2_SOURCE)
	@cp -r rtl tb $(REV2_SOURCE)/
	@patch -p1 -s -d $(REV2_SOURCE) < $(REV2_PATCH)
	@touch $@

$(sd_top_rev2_RTL) $(REV2_SOURCE)/tb/sd_top_tb.sv: $(REV2_SOURCE)/applied

$(REV2)/stamps/synth.md5: $(sd_top_RTL) $(REV2_PATCH) $(sd_top_LIBS) $(sd_top_LEFS) constraints/sd_top.sdc \
    tools/synth.tcl $(CELL_LIST)

$(REV2)/1_synth.v: $(REV2)/stamps/synth.md5 $(REV2_SOURCE)/applied
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "synthesis sd_top revision 2"
	@rm -rf $(@D)/stages
	@SYNTH_TOP=sd_top SYNTH_RTL="$(sd_top_rev2_RTL)" SYNTH_SDC=constraints/sd_top.sdc SYNTH_LIBS="$(sd_top_LIBS)" \
	    SYNTH_LEFS="$(sd_top_LEFS)" SYNTH_RC=$(PLATFORM_DIR)/setRC.tcl SYNTH_CELLS=$(CELL_LIST) \
	    SYNTH_BLACKBOX="$(sd_top_BLACKBOX)" SYNTH_NETLIST=$@ SYNTH_STAGES=$(@D)/stages \
	    SYNTH_REPORTS=$(@D)/reports SYNTH_THREADS=$(THREADS) \
	    $(SYNTH_CMD) > $(@D)/logs/synth.log 2>&1 || { tail -20 $(@D)/logs/synth.log; false; }
	$(call log_check,$(@D)/logs/synth.log,$(SYNTH_LOG_FAIL))

# The cones to copy, by function against the frozen synthesis and layout
$(REV2)/stamps/patch.md5: $(REV2)/1_synth.v $(BUILD)/sd_top/1_synth.v $(BUILD)/sd_top/6_final.v \
    $(TILE_VIEWS)/sd_tile.lef scripts/eco_cones.py scripts/kit_cells.py

$(REV2)/patch.tcl: $(REV2)/stamps/patch.md5
	@echo "cones sd_top revision 2"
	@python3 scripts/eco_cones.py --old $(BUILD)/sd_top/1_synth.v --new $(REV2)/1_synth.v \
	    --layout $(BUILD)/sd_top/6_final.v --block-lef $(TILE_VIEWS)/sd_tile.lef \
	    $(foreach register,$(REV2_CHANGED),--register '$(register)') --out $@ \
	    > $(REV2)/logs/cones.log 2>&1 || { cat $(REV2)/logs/cones.log; rm -f $@; false; }

# The ECO stage: patch, place, repair, route, fill, extract
$(REV2)/stamps/eco.md5: $(REV2)/patch.tcl $(BUILD)/sd_top/6_final.odb $(BUILD)/sd_top/6_final_slow.spef \
    $(BUILD)/sd_top/6_final_fast.spef $(sd_top_CORNER_LIBS) constraints/sd_top.sdc $(CELL_LIST) $(FLOW_COMMON) \
    flow/sd_top_rev2/functional_eco.tcl flow/sd_top/setup.tcl flow/sd_top/clock.tcl

$(REV2)/6_final.odb: $(REV2)/stamps/eco.md5
	@echo "layout sd_top revision 2 ECO"
	@LEVEL=sd_top BUILD_DIR=$(REV2) FROZEN_DIR=$(BUILD)/sd_top CELL_LIST=$(CELL_LIST) \
	    MACRO_PLACE_HALO="$(sd_top_HALO)" TILE_VIEWS=$(TILE_VIEWS) CORNERS="slow fast" \
	    $(LAYOUT_CMD) flow/sd_top_rev2/functional_eco.tcl \
	    > $(REV2)/logs/eco.log 2>&1 || { tail -20 $(REV2)/logs/eco.log; false; }
	$(call log_check,$(REV2)/logs/eco.log,$(LAYOUT_LOG_FAIL))

$(REV2)/6_final.def $(REV2)/6_final.v $(REV2)/6_final_slow.spef $(REV2)/6_final_fast.spef \
    $(REV2)/6_final_typical.spef: $(REV2)/6_final.odb
	@test -s $@

$(REV2)/stamps/gds.md5: $(REV2)/6_final.def $(sd_top_GDS) $(sd_top_GDS_LEFS) flow/common/gds.py

$(REV2)/6_final.gds: $(REV2)/stamps/gds.md5
	@echo "gds sd_top revision 2"
	@DEF_FILE=$(REV2)/6_final.def GDS_FILE=$@ DESIGN=sd_top LEFS="$(sd_top_GDS_LEFS)" \
	    GDS_FILES="$(sd_top_GDS)" LAYER_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_ALLOW_EMPTY='fake.*' \
	    $(GDS_CMD) flow/common/gds.py > $(REV2)/logs/gds.log 2>&1 \
	    || { tail -20 $(REV2)/logs/gds.log; rm -f $@; false; }

# Views of the revision 2 top, one corner a run
$(REV2)/stamps/views.md5: $(REV2)/6_final.odb $(REV2)/6_final_slow.spef \
    $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS) $(foreach corner,$(CORNERS),$(TILE_VIEWS)/sd_tile_$(corner).lib) \
    constraints/sd_top.sdc $(CELL_LIST) $(FLOW_COMMON) flow/common/views.tcl

$(REV2)/views/sd_top_%.lib: $(REV2)/stamps/views.md5
	@mkdir -p $(REV2)/logs
	@echo "layout sd_top revision 2 views_$*"
	@LEVEL=sd_top BUILD_DIR=$(REV2) CELL_LIST=$(CELL_LIST) MACRO_PLACE_HALO="$(sd_top_HALO)" \
	    TILE_VIEWS=$(TILE_VIEWS) CORNER=$* SDC_VIEWS=1 $(LAYOUT_CMD) flow/common/views.tcl \
	    > $(REV2)/logs/views_$*.log 2>&1 || { tail -20 $(REV2)/logs/views_$*.log; false; }
	$(call log_check,$(REV2)/logs/views_$*.log,$(LAYOUT_LOG_FAIL))

$(REV2)/views/sd_top.lef: $(REV2)/views/sd_top_slow.lib

# ----------------------------------------------------------------------------
# Release 1.3: crosstalk ECO on the routed revision 2 top
# ----------------------------------------------------------------------------
# Revision 2's routed database is the start. The costliest nets of the
# stages that fail the bound get a wider-spacing rule and their slow drivers
# are resized (specification, section 8.1); the function is revision 2's.
# SI_FIXES leaves fixes out, for the attempts of the run record.

SI       := $(BUILD)/sd_top_si
SI_FIXES ?= spacing resize

$(SI)/stamps/eco.md5: $(REV2)/6_final.odb $(REV2)/6_final_slow.spef $(REV2)/6_final_fast.spef \
    $(sd_top_CORNER_LIBS) constraints/sd_top.sdc $(CELL_LIST) $(FLOW_COMMON) flow/common/si.tcl flow/sd_top/setup.tcl \
    flow/sd_top/clock.tcl flow/sd_top_si/setup.tcl flow/sd_top_si/si_eco.tcl

$(SI)/6_final.odb: $(SI)/stamps/eco.md5
	@mkdir -p $(SI)/logs
	@echo "layout sd_top crosstalk ECO ($(SI_FIXES))"
	@LEVEL=sd_top BUILD_DIR=$(SI) START_DIR=$(REV2) CELL_LIST=$(CELL_LIST) MACRO_PLACE_HALO="$(sd_top_HALO)" \
	    TILE_VIEWS=$(TILE_VIEWS) CORNERS="slow fast" SI_FIXES="$(SI_FIXES)" \
	    $(LAYOUT_CMD) flow/sd_top_si/si_eco.tcl \
	    > $(SI)/logs/eco.log 2>&1 || { tail -20 $(SI)/logs/eco.log; false; }
	$(call log_check,$(SI)/logs/eco.log,$(LAYOUT_LOG_FAIL))

$(SI)/6_final.def $(SI)/6_final.v $(SI)/6_final_slow.spef $(SI)/6_final_fast.spef \
    $(SI)/6_final_typical.spef: $(SI)/6_final.odb
	@test -s $@

$(SI)/stamps/gds.md5: $(SI)/6_final.def $(sd_top_GDS) $(sd_top_GDS_LEFS) flow/common/gds.py

$(SI)/6_final.gds: $(SI)/stamps/gds.md5
	@echo "gds sd_top crosstalk ECO"
	@DEF_FILE=$(SI)/6_final.def GDS_FILE=$@ DESIGN=sd_top LEFS="$(sd_top_GDS_LEFS)" \
	    GDS_FILES="$(sd_top_GDS)" LAYER_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_ALLOW_EMPTY='fake.*' \
	    $(GDS_CMD) flow/common/gds.py > $(SI)/logs/gds.log 2>&1 \
	    || { tail -20 $(SI)/logs/gds.log; rm -f $@; false; }

# Views of the ECO'd top, one corner a run
$(SI)/stamps/views.md5: $(SI)/6_final.odb $(SI)/6_final_slow.spef \
    $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS) $(foreach corner,$(CORNERS),$(TILE_VIEWS)/sd_tile_$(corner).lib) \
    constraints/sd_top.sdc $(CELL_LIST) $(FLOW_COMMON) flow/common/views.tcl

$(SI)/views/sd_top_%.lib: $(SI)/stamps/views.md5
	@mkdir -p $(SI)/logs
	@echo "layout sd_top crosstalk ECO views_$*"
	@LEVEL=sd_top BUILD_DIR=$(SI) CELL_LIST=$(CELL_LIST) MACRO_PLACE_HALO="$(sd_top_HALO)" \
	    TILE_VIEWS=$(TILE_VIEWS) CORNER=$* SDC_VIEWS=1 $(LAYOUT_CMD) flow/common/views.tcl \
	    > $(SI)/logs/views_$*.log 2>&1 || { tail -20 $(SI)/logs/views_$*.log; false; }
	$(call log_check,$(SI)/logs/views_$*.log,$(LAYOUT_LOG_FAIL))

$(SI)/views/sd_top.lef: $(SI)/views/sd_top_slow.lib

.PHONY: si si-crosstalk
si: $(SI)/6_final.gds $(foreach corner,$(CORNERS),$(SI)/views/sd_top_$(corner).lib)

# The bound of the ECO'd top with release 1.1's tile, and its check against
# the target
si-crosstalk: $(SI)/6_final_slow.spef $(SI)/6_final_fast.spef
	$(MAKE) --no-print-directory crosstalk TOP_BUILD=$(SI)
	python3 scripts/crosstalk_check.py $(SI)/crosstalk/crosstalk.txt

.PHONY: rev2 rev2-source rev2-synth frozen-check
rev2-source: $(REV2_SOURCE)/applied
rev2-synth: $(REV2)/1_synth.v
rev2: $(REV2)/6_final.gds $(foreach corner,$(CORNERS),$(REV2)/views/sd_top_$(corner).lib)

# The tile, the pre-ECO top and revision 2 as make rebuilds them, against
# the routed netlists and DEFs of releases 1.1 and 1.2
frozen-check: $(BUILD)/sd_tile/6_final.def $(BUILD)/sd_top/6_final.def $(REV2)/6_final.def
	set -o pipefail; grep -hv "^#" eco/release_1_1.md5 eco/rev2.md5 | md5sum --strict -c -

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

$(foreach level,$(LEVELS),$(eval $(level)-synth:     $(BUILD)/$(level)/1_synth.v))
$(foreach level,$(LEVELS),$(eval $(level)-floorplan: $(BUILD)/$(level)/2_pdn.odb))
$(foreach level,$(LEVELS),$(eval $(level)-place:     $(BUILD)/$(level)/3_place.odb))
$(foreach level,$(LEVELS),$(eval $(level)-checks:    $(BUILD)/$(level)/checks.ok))

$(foreach level,$(LEVELS),$(eval $(level)-cts:       $(BUILD)/$(level)/4_cts.odb))
$(foreach level,$(LEVELS),$(eval $(level)-route:     $(BUILD)/$(level)/5_2_route.odb))
$(foreach level,$(LEVELS),$(eval $(level)-final:     $(BUILD)/$(level)/6_final.gds))

synth:     $(foreach level,$(LEVELS),$(level)-synth)
floorplan: $(foreach level,$(LEVELS),$(level)-floorplan)
place:     $(foreach level,$(LEVELS),$(level)-place)
views:     $(foreach corner,slow typical fast,$(TILE_VIEWS)/sd_tile_$(corner).lib) $(TILE_VIEWS)/sd_tile.lef
equiv:     $(BUILD)/sd_tile/equiv/result.txt
cts:       $(foreach level,$(LEVELS),$(level)-cts)
route:     $(foreach level,$(LEVELS),$(level)-route)
final:     $(foreach level,$(LEVELS),$(level)-final)

# Tile from synthesis through placement and its checks, then equivalence
ci-flow: $(BUILD)/sd_tile/checks.ok $(BUILD)/sd_tile/equiv/result.txt
	@cat $(BUILD)/sd_tile/reports/3_place_figures.txt
	@echo "ci-flow: tile placed, checked and proved equivalent"

# Placed layouts as pictures for the run records
pictures: runs/sd_tile_place.png runs/sd_top_place.png

runs/%_place.png: $(BUILD)/%/3_place.odb flow/common/picture.tcl
	@echo "picture $*"
	@LEVEL=$* DEF_FILE=$(BUILD)/$*/3_place.def IMAGE=$@ LEFS="$($*_LEFS)" \
	    $(VIEWER_CMD) flow/common/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/$*/logs/picture.log; false; }

# Routed layouts, and a small one of the top for the README
route-pictures: runs/sd_tile_route.png runs/sd_top_route.png runs/sd_top_small.png runs/sd_top_rev2_patch.png \
    runs/sd_top_si_changes.png

runs/%_route.png: $(BUILD)/%/6_final.def flow/common/picture.tcl
	@echo "picture $* routed"
	@LEVEL=$* DEF_FILE=$(BUILD)/$*/6_final.def IMAGE=$@ LEFS="$($*_LEFS)" \
	    $(VIEWER_CMD) flow/common/picture.tcl > $(BUILD)/$*/logs/picture_route.log 2>&1 \
	    || { tail -20 $(BUILD)/$*/logs/picture_route.log; false; }

runs/sd_top_small.png: $(BUILD)/sd_top/6_final.def flow/common/picture.tcl
	@echo "picture sd_top small"
	@LEVEL=sd_top DEF_FILE=$(BUILD)/sd_top/6_final.def IMAGE=$@ LEFS="$(sd_top_LEFS)" RESOLUTION=1.02 \
	    $(VIEWER_CMD) flow/common/picture.tcl > $(BUILD)/sd_top/logs/picture_small.log 2>&1 \
	    || { tail -20 $(BUILD)/sd_top/logs/picture_small.log; false; }

# The cells that revision 2's ECO added, with their nets and the tiles
runs/sd_top_si_changes.png: $(SI)/6_final.def flow/sd_top_si/picture.tcl
	@echo "picture sd_top crosstalk ECO"
	@DEF_FILE=$(SI)/6_final.def CHANGES=$(SI)/reports/8_eco_changes.txt IMAGE=$@ LEFS="$(sd_top_LEFS)" \
	    $(VIEWER_CMD) flow/sd_top_si/picture.tcl > $(SI)/logs/picture_changes.log 2>&1 \
	    || { tail -20 $(SI)/logs/picture_changes.log; false; }

runs/sd_top_rev2_patch.png: $(REV2)/6_final.def flow/sd_top_rev2/picture.tcl
	@echo "picture sd_top revision 2 patch"
	@DEF_FILE=$(REV2)/6_final.def CHANGES=$(REV2)/reports/7_eco_changes.txt IMAGE=$@ LEFS="$(sd_top_LEFS)" \
	    $(VIEWER_CMD) flow/sd_top_rev2/picture.tcl > $(REV2)/logs/picture_patch.log 2>&1 \
	    || { tail -20 $(REV2)/logs/picture_patch.log; false; }

figures:
	@for level in $(LEVELS); do echo "== $$level"; cat $(BUILD)/$$level/reports/3_place_figures.txt; done

# ----------------------------------------------------------------------------
# Handoff and sign-off
# ----------------------------------------------------------------------------
# The handoff folder holds each level's GDS, abstract, timing views, netlist,
# parasitics and stand-alone constraints of both modes, the approved cell
# list with its reports, and a manifest of where each file came from.

HANDOFF := $(BUILD)/handoff
COMMIT   = $(shell git rev-parse --short=12 HEAD)$(shell git diff --quiet HEAD -- . ':!runs' || echo -modified)

$(BUILD)/sd_top/stamps/views.md5: $(BUILD)/sd_top/6_final.odb $(BUILD)/sd_top/6_final_slow.spef \
    $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS) $(foreach corner,$(CORNERS),$(TILE_VIEWS)/sd_tile_$(corner).lib) \
    constraints/sd_top.sdc $(CELL_LIST) $(FLOW_COMMON) flow/common/views.tcl

$(BUILD)/sd_top/views/sd_top_%.lib: $(BUILD)/sd_top/stamps/views.md5
	$(call layout_step,sd_top,views,views_$*,CORNER=$* SDC_VIEWS=1)

$(BUILD)/sd_top/views/sd_top.lef: $(BUILD)/sd_top/views/sd_top_slow.lib

# Stand-alone constraints: the clock references that the committed SDC takes
# from the routed tree are resolved and written out
sd_tile_EXTRA_LIB_STEM :=
sd_top_EXTRA_LIB_STEM  := $(TILE_VIEWS)/sd_tile

# $(1) level, $(2) its build folder
define handoff_sdc
$(HANDOFF)/$(1)_func.sdc $(HANDOFF)/$(1)_shift.sdc: $(2)/6_final.v $(2)/6_final_slow.spef \
    $(foreach corner,$(CORNERS),$(TILE_VIEWS)/sd_tile_$(corner).lib) constraints/$(1).sdc scripts/handoff_sdc.tcl
	@mkdir -p $(HANDOFF)/logs
	$(foreach mode,$(MODES),DESIGN=$(1) MODE=$(mode) CONSTRAINTS=constraints/$(1).sdc \
	    NETLIST=$(2)/6_final.v SPEF_STEM=$(2)/6_final OUTPUT=$(HANDOFF)/$(1)_$(mode).sdc \
	    EXTRA_LIB_STEM=$($(1)_EXTRA_LIB_STEM) \
	    sta -no_init -no_splash -threads $(THREADS) -exit scripts/handoff_sdc.tcl \
	    > $(HANDOFF)/logs/$(1)_$(mode)_sdc.log 2>&1 || { tail -20 $(HANDOFF)/logs/$(1)_$(mode)_sdc.log; exit 1; };)
endef

# The hand-off carries the revision 2 top after its crosstalk ECO and the
# unchanged tile
HANDOFF_SOURCE_sd_tile := $(BUILD)/sd_tile
HANDOFF_SOURCE_sd_top  := $(SI)
$(foreach level,$(LEVELS),$(eval $(call handoff_sdc,$(level),$(HANDOFF_SOURCE_$(level)))))

# $(1) level, $(2) its build folder
define handoff_level
	@mkdir -p $(HANDOFF)
	cp $(2)/6_final.gds $(HANDOFF)/$(1).gds
	cp $(2)/views/$(1).lef $(HANDOFF)/$(1).lef
	cp $(2)/6_final.v $(HANDOFF)/$(1).v
	$(foreach corner,$(CORNERS),cp $(2)/views/$(1)_$(corner).lib $(HANDOFF)/$(1)_$(corner).lib;)
	$(foreach corner,$(CORNERS),cp $(2)/6_final_$(corner).spef $(HANDOFF)/$(1)_$(corner).spef;)
	@{ printf '%-22s %-40s %s\n' $(1).gds $(2)/6_final.gds "$$(md5sum < $(HANDOFF)/$(1).gds | cut -c1-32)"; \
	   printf '%-22s %-40s %s\n' $(1).lef $(2)/views/$(1).lef "$$(md5sum < $(HANDOFF)/$(1).lef | cut -c1-32)"; \
	   printf '%-22s %-40s %s\n' $(1).v $(2)/6_final.v "$$(md5sum < $(HANDOFF)/$(1).v | cut -c1-32)"; \
	   $(foreach corner,$(CORNERS),printf '%-22s %-40s %s\n' $(1)_$(corner).lib $(2)/views/$(1)_$(corner).lib "$$(md5sum < $(HANDOFF)/$(1)_$(corner).lib | cut -c1-32)";) \
	   $(foreach corner,$(CORNERS),printf '%-22s %-40s %s\n' $(1)_$(corner).spef $(2)/6_final_$(corner).spef "$$(md5sum < $(HANDOFF)/$(1)_$(corner).spef | cut -c1-32)";) \
	   $(foreach mode,$(MODES),printf '%-22s %-40s %s\n' $(1)_$(mode).sdc scripts/handoff_sdc.tcl "$$(md5sum < $(HANDOFF)/$(1)_$(mode).sdc | cut -c1-32)";) \
	} >> $(HANDOFF)/MANIFEST.txt
endef

# The approved cell list, the cells that each rule removes, and the banned
# instances of every netlist from synthesis to route
CELL_REPORT := $(HANDOFF)/cell_list

cell-report: $(CELL_LIST) $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.v)
	@mkdir -p $(CELL_REPORT)
	cp scripts/cell_list.py scripts/kit_cells.py scripts/banned_cells.py $(CELL_REPORT)/
	cp $(BUILD)/cells/approved.txt $(BUILD)/cells/dont_use.txt $(BUILD)/cells/report.txt $(CELL_REPORT)/
	@{ echo "# banned_instances.txt: generated by scripts/banned_cells.py at commit $(COMMIT)"; \
	   python3 scripts/banned_cells.py --dont-use $(BUILD)/cells/dont_use.txt $(NETLISTS); } \
	    > $(CELL_REPORT)/banned_instances.txt || { cat $(CELL_REPORT)/banned_instances.txt; exit 1; }
	@cat $(CELL_REPORT)/banned_instances.txt

# Slack of the top's port groups on the hand-off set, by mode and corner
port-timing:
	@for mode in $(MODES); do for corner in slow fast; do \
	    HANDOFF=$(HANDOFF) CORNER=$$corner MODE=$$mode PLATFORM_DIR=$(PLATFORM_DIR) \
	    sta -no_init -no_splash -threads $(THREADS) -exit scripts/port_timing.tcl \
	    > $(HANDOFF)/logs/port_timing_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(HANDOFF)/logs/port_timing_$${mode}_$$corner.log; exit 1; }; \
	    grep -v '^Warning' $(HANDOFF)/logs/port_timing_$${mode}_$$corner.log | sed -n '/^Port timing/,$$p'; \
	done; done | tee $(HANDOFF)/port_timing.txt

# The last cell-list report, kept in runs/ (make cell-report-record)
cell-report-record: cell-report
	@{ echo "# cell_list_report.txt: generated by make cell-report-record (scripts/cell_list.py,"; \
	   echo "# scripts/banned_cells.py) at commit $(COMMIT); do not edit"; echo; \
	   sed 1d $(CELL_REPORT)/report.txt | sed -n '1,/^Banned cell /p' | sed '$$d'; \
	   sed 1d $(CELL_REPORT)/banned_instances.txt; } > runs/cell_list_report.txt
	@echo "wrote runs/cell_list_report.txt"

handoff: $(BUILD)/sd_tile/6_final.gds $(SI)/6_final.gds views \
    $(foreach corner,$(CORNERS),$(SI)/views/sd_top_$(corner).lib) $(SI)/views/sd_top.lef \
    $(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(HANDOFF)/$(level)_$(mode).sdc))
	@mkdir -p $(HANDOFF)
	@{ echo "# MANIFEST.txt: written by the Makefile's handoff step"; \
	   echo "# commit $(COMMIT), build folder $(realpath $(BUILD)), $$(date -u +%Y-%m-%dT%H:%MZ)"; \
	   echo "# release 1.3: sd_top revision 2 (STATUS.IDLE, ID 0x52534402) after its crosstalk"; \
	   echo "# ECO, on release 1.1's top; sd_tile unchanged from release 1.1"; \
	   printf '%-22s %-40s %s\n' "# file" "built as" "md5"; } > $(HANDOFF)/MANIFEST.txt
	$(call handoff_level,sd_tile,$(HANDOFF_SOURCE_sd_tile))
	$(call handoff_level,sd_top,$(HANDOFF_SOURCE_sd_top))
	$(MAKE) --no-print-directory cell-report
	@ls -l $(HANDOFF)

# Flat timing of the routed top with its eight routed tiles at one corner
define flat_timing
CORNER=$(1) TOP_NETLIST=$(HANDOFF)/sd_top.v TILE_NETLIST=$(HANDOFF)/sd_tile.v \
    TOP_SPEF=$(HANDOFF)/sd_top_$(2).spef TILE_SPEF=$(HANDOFF)/sd_tile_$(2).spef \
    TOP_SDC=$(HANDOFF)/sd_top_func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
    sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl \
    > $(BUILD)/signoff/flat_timing_$(1).log 2>&1
endef

# Flat timing of the hand-off set alone, as make signoff runs it
.PHONY: flat-timing
flat-timing:
	@mkdir -p $(BUILD)/signoff
	$(call flat_timing,SS,slow) || { tail -5 $(BUILD)/signoff/flat_timing_SS.log; exit 1; }
	$(call flat_timing,FF,fast) || { tail -5 $(BUILD)/signoff/flat_timing_FF.log; exit 1; }
	@for corner in SS FF; do grep -E '^(Flat|core_clk|worst|setup|hold)' $(BUILD)/signoff/flat_timing_$$corner.log; done

NETLIST_STAGES := 1_synth 2_floorplan 2_pdn 3_place 4_cts 5_1_grt 5_2_route
sd_tile_NETLIST_STAGES := $(NETLIST_STAGES) 6_final
sd_top_NETLIST_STAGES  := $(NETLIST_STAGES) 5_3_eco 6_final
NETLISTS = $(foreach level,$(LEVELS),$(foreach stage,$($(level)_NETLIST_STAGES),$(BUILD)/$(level)/$(stage).v)) \
    $(foreach stage,1_synth 7_eco 6_final,$(REV2)/$(stage).v) $(foreach stage,8_eco 6_final,$(SI)/$(stage).v)

# Each check of the sign-off runs even when one before it failed; the target
# fails at the end if any did
define signoff_step
	@echo "== $(1)"; if $(2); then echo "PASS $(1)"; else echo "FAIL $(1)"; \
	    echo "$(1)" >> $(BUILD)/signoff/failed.txt; fi
endef

# Every level from a clean build to GDS, then both sign-offs one at a time
# and the project's own checks
# Checks side by side; the top's DRC windows and drop runs take one core each
SIGNOFF_JOBS ?= $(shell nproc)
# --release for the release run
SIGNOFF_ARGS ?=

# The pre-ECO top and revision 2 are not signed off again: frozen-check
# shows that make rebuilt them byte for byte as releases 1.1 and 1.2, which
# were signed off, and no other configuration's levels check reads them.
signoff:
	$(MAKE) clean
	$(MAKE) handoff
	@mkdir -p $(BUILD)/signoff && rm -f $(BUILD)/signoff/failed.txt
	$(call signoff_step,releases 1.1 and 1.2 rebuilt,$(MAKE) --no-print-directory frozen-check)
	$(call signoff_step,sign-off sd_tile,signoff run signoff/sd_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/sd_tile)
	$(call signoff_step,sign-off sd_top_si,signoff run signoff/sd_top_si.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/sd_top_si)
	$(call signoff_step,flat timing SS,$(call flat_timing,SS,slow))
	$(call signoff_step,flat timing FF,$(call flat_timing,FF,fast))
	$(call signoff_step,crosstalk bound,$(MAKE) --no-print-directory si-crosstalk)
	$(call signoff_step,equivalence routed sd_tile,$(MAKE) --no-print-directory equiv-final)
	$(call signoff_step,floorplan checks,$(MAKE) --no-print-directory sd_tile-floorplan-check sd_top-floorplan-check si-floorplan-check)
	$(call signoff_step,scan shift routed,$(MAKE) --no-print-directory scan-shift-tile si-scan-shift SCAN_SHIFT_STAGE=6_final)
	$(call signoff_step,reset unknowns routed,$(MAKE) --no-print-directory xprop-netlist si-xprop XPROP_STAGE=6_final)
	$(call signoff_step,banned cells,python3 scripts/banned_cells.py $(NETLISTS))
	$(call signoff_step,SLVT share sd_tile,python3 scripts/slvt_share.py $(BUILD)/sd_tile/6_final.v --limit 25)
	$(call signoff_step,SLVT share sd_top_si,python3 scripts/slvt_share.py $(SI)/6_final.v --limit 25)
	$(call signoff_step,hold buffers by end,$(MAKE) --no-print-directory hold-report HOLD_REPORT_NETLISTS="$(BUILD)/sd_tile/6_final.v $(SI)/6_final.v")
	@if [ -s $(BUILD)/signoff/failed.txt ]; then echo "failed:"; cat $(BUILD)/signoff/failed.txt; false; fi
	@echo "signoff: every step passed"

# ----------------------------------------------------------------------------
# Crosstalk bound
# ----------------------------------------------------------------------------
# Flat timing of a top build with its eight routed tiles, setup at SS with
# every coupling capacitance counted twice and hold at FF with none, each
# next to the normal timing (scripts/crosstalk.tcl). A record, not part of
# make signoff. TOP_BUILD names another top build, such as build/sd_top_rev2.

TOP_BUILD     ?= $(BUILD)/sd_top
TILE_BUILD    ?= $(BUILD)/sd_tile
CROSSTALK_DIR ?= $(TOP_BUILD)/crosstalk

.PHONY: crosstalk

define crosstalk
CORNER=$(1) TOP_NETLIST=$(TOP_BUILD)/6_final.v TILE_NETLIST=$(TILE_BUILD)/6_final.v \
    TOP_SPEF=$(TOP_BUILD)/6_final_$(2).spef TILE_SPEF=$(TILE_BUILD)/6_final_$(2).spef \
    TOP_SDC=$(CROSSTALK_DIR)/sd_top_func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
    sta -no_init -no_splash -threads $(THREADS) -exit scripts/crosstalk.tcl \
    > $(CROSSTALK_DIR)/crosstalk_$(1).log 2>&1 \
    || { tail -5 $(CROSSTALK_DIR)/crosstalk_$(1).log; exit 1; }
endef

# The port budgets are resolved on the clock tree of TOP_BUILD itself
crosstalk:
	@mkdir -p $(CROSSTALK_DIR)
	DESIGN=sd_top MODE=func CONSTRAINTS=constraints/sd_top.sdc NETLIST=$(TOP_BUILD)/6_final.v \
	    SPEF_STEM=$(TOP_BUILD)/6_final OUTPUT=$(CROSSTALK_DIR)/sd_top_func.sdc \
	    EXTRA_LIB_STEM=$(TILE_BUILD)/views/sd_tile \
	    sta -no_init -no_splash -threads $(THREADS) -exit scripts/handoff_sdc.tcl \
	    > $(CROSSTALK_DIR)/sd_top_func_sdc.log 2>&1 \
	    || { tail -20 $(CROSSTALK_DIR)/sd_top_func_sdc.log; exit 1; }
	$(call crosstalk,SS,slow)
	$(call crosstalk,FF,fast)
	@for corner in SS FF; do sed -n '/^Crosstalk bound/,$$p' $(CROSSTALK_DIR)/crosstalk_$$corner.log; \
	done | tee $(CROSSTALK_DIR)/crosstalk.txt

# ----------------------------------------------------------------------------
# Test cases, own checks and continuous integration
# ----------------------------------------------------------------------------

# The cases are generated by the model and committed with it
cases:
	python3 tests/model/gen_cases.py

# The committed cases equal a fresh build of them
cases-check:
	@rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	python3 tests/model/gen_cases.py --out $(BUILD)/cases
	diff -r -x README.rst -x checks tests/cases $(BUILD)/cases

test-checks:
	bash scripts/test_checks.sh

# Placed layout against the floorplan, scan and layer targets; the layers are
# read from the level's flow settings
layers_of = $(shell sed -n 's/^set signal_layers *\(M[0-9]*\)-\(M[0-9]*\).*/\2/p' flow/$(1)/setup.tcl)

# Tile outline fixed at RTL freeze (specification section 6.1)
TILE_DIE := 141.75 141.75

sd_tile-floorplan-check: $(BUILD)/sd_tile/3_place.odb
	python3 scripts/check_floorplan.py --level tile --def $(BUILD)/sd_tile/3_place.def \
	    --scan stitched --min-routing-layer M1 --max-routing-layer $(call layers_of,sd_tile) \
	    --halo $(sd_tile_HALO) --die $(TILE_DIE)

sd_top-floorplan-check: $(BUILD)/sd_top/3_place.odb
	python3 scripts/check_floorplan.py --level top --def $(BUILD)/sd_top/3_place.def \
	    --lef $(TILE_VIEWS)/sd_tile.lef --scan stitched --min-routing-layer M1 \
	    --max-routing-layer $(call layers_of,sd_top) --halo $(sd_top_HALO)

# Banned instances and SLVT share of the synthesized netlist
define cell_check
$(1)-cell-check: $(BUILD)/$(1)/1_synth.v $(CELL_LIST)
	python3 scripts/banned_cells.py $(BUILD)/$(1)/1_synth.v
	python3 scripts/slvt_share.py $(BUILD)/$(1)/1_synth.v --limit 25
endef
$(foreach level,$(LEVELS),$(eval $(call cell_check,$(level))))

# The test command of the README
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(BUILD)/cells $(REV2) $(SI) $(BUILD)/eco

# ----------------------------------------------------------------------------
# Static drop study of the top grid
# ----------------------------------------------------------------------------
# Builds GRID_SCRIPT on the top's floorplan with every tile at TILE_POWER_W
# (its sign-off power) and reports the worst drop of each net from the
# router's solver and from the solver that sign-off runs. The second reads the
# floorplan DEF. A study only: sign-off's own analysis decides.

GRID_SCRIPT  ?= flow/sd_top/pdn.tcl
TILE_POWER_W ?= 0.0641
IR_STUDY     := $(BUILD)/ir_study

.PHONY: ir-study

ir-study: $(BUILD)/sd_top/2_floorplan.odb
	@mkdir -p $(IR_STUDY)
	@for solver in router signoff; do \
	    if [ $$solver = router ]; then cmd='$(LAYOUT_CMD)'; def=; \
	    else cmd='$(SOLVER_CMD)'; def=FLOORPLAN_DEF=$(BUILD)/sd_top/2_floorplan.def; fi; \
	    env LEVEL=sd_top BUILD_DIR=$(BUILD)/sd_top CELL_LIST=$(CELL_LIST) MACRO_PLACE_HALO="$(sd_top_HALO)" \
	        TILE_VIEWS=$(TILE_VIEWS) GRID_SCRIPT=$(GRID_SCRIPT) TILE_POWER_W=$(TILE_POWER_W) \
	        STUDY_DIR=$(IR_STUDY)/$$solver $$def $$cmd flow/sd_top/ir_study.tcl \
	        > $(IR_STUDY)/$$solver.log 2>&1 || { tail -20 $(IR_STUDY)/$$solver.log; exit 1; }; \
	    drops=$$(grep -E '^Percentage drop' $(IR_STUDY)/$$solver.log | awk '{print $$4}' | paste -sd/); \
	    [ -n "$$drops" ] || { echo "$$solver: no drop reported"; exit 1; }; \
	    echo "$$solver solver: worst drop VDD/VSS $$drops %"; \
	done

# ----------------------------------------------------------------------------
# Scan shift and reset checks in simulation
# ----------------------------------------------------------------------------
# scan-shift writes each level's gate netlist from the DEF of stage
# SCAN_SHIFT_STAGE (3_place or 6_final) and shifts a pattern through every
# chain. xprop checks that the control outputs are known after reset in the
# RTL, and xprop-netlist in the netlists of stage XPROP_STAGE (1_synth or
# 6_final).

SCAN_SHIFT_STAGE ?= 3_place
XPROP_STAGE      ?= 1_synth

# Hold buffers of each level's netlists by the pins that they end at, with
# the scan flops, clock gates and buffers (scripts/hold_buffers.py), and
# what the top's bands hold on its global routes (scripts/band_report.tcl)
HOLD_REPORT_STAGES ?= 6_final
.PHONY: hold-report band-report
HOLD_REPORT_NETLISTS ?= $(foreach level,$(LEVELS),$(foreach stage,$(HOLD_REPORT_STAGES),$(BUILD)/$(level)/$(stage).v))
hold-report:
	@python3 scripts/hold_buffers.py $(HOLD_REPORT_NETLISTS)

band-report:
	@DATABASE=$(BUILD)/sd_top/5_1_grt.odb $(LAYOUT_CMD) scripts/band_report.tcl 2>&1 \
	    | sed -n '/^Tile row/,$$p' | tee $(BUILD)/sd_top/reports/band_report.txt
	@grep -q '^busiest north' $(BUILD)/sd_top/reports/band_report.txt

.PHONY: scan-shift scan-shift-tile xprop xprop-netlist test-sim-checks

scan-shift-tile:
	SIM_CMD="$(SIM_CMD)" python3 scripts/scan_shift.py --level tile \
	    --def $(BUILD)/sd_tile/$(SCAN_SHIFT_STAGE).def --out $(BUILD)/dft/scan_sd_tile

scan-shift: scan-shift-tile
	SIM_CMD="$(SIM_CMD)" python3 scripts/scan_shift.py --level top \
	    --def $(BUILD)/sd_top/$(SCAN_SHIFT_STAGE).def --tile-def $(BUILD)/sd_tile/$(SCAN_SHIFT_STAGE).def \
	    --tile-lef $(TILE_VIEWS)/sd_tile.lef --out $(BUILD)/dft/scan_sd_top

# Revision 2: the ECO's routed top with the routed tile
.PHONY: rev2-scan-shift rev2-xprop rev2-floorplan-check
rev2-scan-shift:
	SIM_CMD="$(SIM_CMD)" python3 scripts/scan_shift.py --level top \
	    --def $(REV2)/6_final.def --tile-def $(BUILD)/sd_tile/6_final.def \
	    --tile-lef $(TILE_VIEWS)/sd_tile.lef --out $(BUILD)/dft/scan_sd_top_rev2

rev2-xprop:
	SIM_CMD="$(SIM_CMD)" python3 scripts/xprop.py --level top --netlist $(REV2)/6_final.v \
	    --tile-netlist $(BUILD)/sd_tile/6_final.v --out $(BUILD)/dft/xprop_sd_top_rev2

rev2-floorplan-check: $(REV2)/6_final.odb
	python3 scripts/check_floorplan.py --level top --def $(REV2)/6_final.def \
	    --lef $(TILE_VIEWS)/sd_tile.lef --scan stitched --min-routing-layer M1 \
	    --max-routing-layer $(call layers_of,sd_top) --halo $(sd_top_HALO)

.PHONY: si-scan-shift si-xprop si-floorplan-check
si-scan-shift:
	SIM_CMD="$(SIM_CMD)" python3 scripts/scan_shift.py --level top \
	    --def $(SI)/6_final.def --tile-def $(BUILD)/sd_tile/6_final.def \
	    --tile-lef $(TILE_VIEWS)/sd_tile.lef --out $(BUILD)/dft/scan_sd_top_si

si-xprop:
	SIM_CMD="$(SIM_CMD)" python3 scripts/xprop.py --level top --netlist $(SI)/6_final.v \
	    --tile-netlist $(BUILD)/sd_tile/6_final.v --out $(BUILD)/dft/xprop_sd_top_si

si-floorplan-check: $(SI)/6_final.odb
	python3 scripts/check_floorplan.py --level top --def $(SI)/6_final.def \
	    --lef $(TILE_VIEWS)/sd_tile.lef --scan stitched --min-routing-layer M1 \
	    --max-routing-layer $(call layers_of,sd_top) --halo $(sd_top_HALO)

xprop:
	SIM_CMD="$(SIM_CMD)" python3 scripts/xprop.py --level tile --out $(BUILD)/dft/xprop_sd_tile
	SIM_CMD="$(SIM_CMD)" python3 scripts/xprop.py --level top --out $(BUILD)/dft/xprop_sd_top

xprop-netlist:
	SIM_CMD="$(SIM_CMD)" python3 scripts/xprop.py --level tile --netlist $(BUILD)/sd_tile/$(XPROP_STAGE).v \
	    --out $(BUILD)/dft/xprop_sd_tile_$(XPROP_STAGE)
	SIM_CMD="$(SIM_CMD)" python3 scripts/xprop.py --level top --netlist $(BUILD)/sd_top/$(XPROP_STAGE).v \
	    --tile-netlist $(BUILD)/sd_tile/$(XPROP_STAGE).v --out $(BUILD)/dft/xprop_sd_top_$(XPROP_STAGE)

test-sim-checks:
	SIM_CMD="$(SIM_CMD)" bash scripts/test_sim_checks.sh
