# ============================================================================
# Makefile: synthesis and layout of both detector levels
# ============================================================================
# The tools that run each step are named in tools/tools.mk (see
# tools/README.rst). Every step writes its log to build/LEVEL/logs.

SHELL        := /bin/bash
THREADS      ?= 4
BUILD        := build
LEVELS       := sd_tile sd_top
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR THREADS

include tools/tools.mk

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all synth floorplan place views ci-flow equiv pictures figures clean FORCE \
        ci cases cases-check test-checks \
        $(foreach level,$(LEVELS),$(level)-synth $(level)-floorplan $(level)-place $(level)-checks \
          $(level)-floorplan-check $(level)-cell-check)

all: place

# ----------------------------------------------------------------------------
# Kit and cells
# ----------------------------------------------------------------------------

LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# SS Liberty of the three thresholds, kit cells first since they set the units
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
                 $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*)))
KIT_LEFS  := $(LEF_DIR)/asap7_tech_1x_201209.lef \
             $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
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
sd_tile_CLOCK    := core_clk

# The top reads the tile as a block with its placed views
sd_top_RTL       := $(sd_tile_RTL) $(wildcard rtl/top/*.sv)
sd_top_LIBS      := $(SLOW_LIBS) $(TILE_VIEWS)/sd_tile_slow.lib
sd_top_LEFS      := $(KIT_LEFS) $(TILE_VIEWS)/sd_tile.lef
sd_top_BLACKBOX  := sd_tile
sd_top_HALO      := 4.05 1.08

FLOW_COMMON := flow/common/setup.tcl flow/common/procs.tcl flow/common/scan.tcl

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
endef
$(foreach level,$(LEVELS),$(eval $(call step_inputs,$(level))))

$(BUILD)/sd_tile/stamps/views.md5: $(BUILD)/sd_tile/3_place.odb $(sd_tile_LIBS) constraints/sd_tile.sdc \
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

# Abstract and timing views of the placed tile, one corner a run
$(TILE_VIEWS)/sd_tile_%.lib: $(BUILD)/sd_tile/stamps/views.md5
	$(call layout_step,sd_tile,views,views_$*,CORNER=$* SDC_VIEWS=1)

$(TILE_VIEWS)/sd_tile.lef: $(TILE_VIEWS)/sd_tile_slow.lib

# Equivalence of the tile netlist with the RTL, in the real build folder
REAL_BUILD = $(shell mkdir -p $(BUILD) && realpath $(BUILD))

$(BUILD)/sd_tile/equiv/result.txt: $(BUILD)/sd_tile/stamps/equiv.md5
	$(call equiv_check,sd_tile,$(REAL_BUILD)/sd_tile/1_synth.v,$(REAL_BUILD)/sd_tile/stages,$\
	    $(sd_tile_CLOCK),$(abspath $(sd_tile_RTL)),$(sd_tile_LIBS),$(REAL_BUILD)/sd_tile/equiv)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

$(foreach level,$(LEVELS),$(eval $(level)-synth:     $(BUILD)/$(level)/1_synth.v))
$(foreach level,$(LEVELS),$(eval $(level)-floorplan: $(BUILD)/$(level)/2_pdn.odb))
$(foreach level,$(LEVELS),$(eval $(level)-place:     $(BUILD)/$(level)/3_place.odb))
$(foreach level,$(LEVELS),$(eval $(level)-checks:    $(BUILD)/$(level)/checks.ok))

synth:     $(foreach level,$(LEVELS),$(level)-synth)
floorplan: $(foreach level,$(LEVELS),$(level)-floorplan)
place:     $(foreach level,$(LEVELS),$(level)-place)
views:     $(foreach corner,slow typical fast,$(TILE_VIEWS)/sd_tile_$(corner).lib) $(TILE_VIEWS)/sd_tile.lef
equiv:     $(BUILD)/sd_tile/equiv/result.txt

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

figures:
	@for level in $(LEVELS); do echo "== $$level"; cat $(BUILD)/$$level/reports/3_place_figures.txt; done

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

sd_tile-floorplan-check: $(BUILD)/sd_tile/3_place.odb
	python3 scripts/check_floorplan.py --level tile --def $(BUILD)/sd_tile/3_place.def \
	    --scan stitched --min-routing-layer M1 --max-routing-layer $(call layers_of,sd_tile) \
	    --halo $(sd_tile_HALO)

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
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(BUILD)/cells
