# ZigzagHeron-NMA build: synthesis of both levels and the tile flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDARY:

export FLOW_HOME ?= /opt/orfs/flow
export THREADS ?= 4

BUILD := build
LIB_DIR := $(BUILD)/lib
SYNTH_DIR := $(BUILD)/synth
TILE_DIR := $(BUILD)/tile
STAMP_DIR := $(BUILD)/stamps

YOSYS := yosys -q
# CPUS (a taskset list) pins each OpenROAD run to fixed cores
OPENROAD := $(if $(CPUS),taskset -c $(CPUS) )openroad -no_init -no_splash -exit

# sources
RTL_FILES ?= rtl/nma_pkg.sv $(filter-out rtl/nma_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export RTL_FILES

# Run-time copies of the kit's gzipped Liberty
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_GZ_LIBS := $(foreach flavour,LVT RVT SLVT,$(wildcard $(KIT_LIB)/asap7sc7p5t_*_$(flavour)_*_nldm_*.lib.gz))
RUNTIME_LIBS := $(patsubst $(KIT_LIB)/%.lib.gz,$(LIB_DIR)/%.lib,$(KIT_GZ_LIBS))

$(LIB_DIR)/%.lib: $(KIT_LIB)/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@.partial
	mv $@.partial $@

libs: $(RUNTIME_LIBS)

# Content stamps
# A stamp is rewritten only when the checksums of its inputs change, so a
# stage reruns on an edit and not on a touch or a fresh checkout.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

COMMON_TCL := $(wildcard flow/common/*.tcl)

$(STAMP_DIR)/synth-%.sum: $(RTL_FILES) flow/synth/synth.tcl flow/common/platform.tcl FORCE
	$(stamp)

# Synthesis
# The netlist is replaced only when its text changes, so that an RTL edit
# in one level leaves the other level's layout standing.
$(SYNTH_DIR)/%.done: $(STAMP_DIR)/synth-%.sum | $(RUNTIME_LIBS)
	@mkdir -p $(@D)
	DESIGN=$* SYNTH_DIR=$(SYNTH_DIR) LIB_DIR=$(LIB_DIR) \
	  $(YOSYS) -l $(SYNTH_DIR)/$*.log -c flow/synth/synth.tcl
	scripts/cell_count.sh $(SYNTH_DIR)/$*.stat.rpt | tee $(SYNTH_DIR)/$*.cells.rpt
	if cmp -s $(SYNTH_DIR)/$*.v.new $(SYNTH_DIR)/$*.v; then rm $(SYNTH_DIR)/$*.v.new; \
	  else mv $(SYNTH_DIR)/$*.v.new $(SYNTH_DIR)/$*.v; fi
	touch $@

$(SYNTH_DIR)/%.v: $(SYNTH_DIR)/%.done
	test -s $@

synth-tile: $(SYNTH_DIR)/nma_tile.v
synth-top: $(SYNTH_DIR)/nma_top.v

# Tile flow
# The tile routes on M1 to M5 only, so that the top keeps M6 and M7 over it.
export TILE_MAX_LAYER := M5
TILE_SDC := constraints/nma_tile_func.sdc
TILE_ENV = DESIGN=nma_tile TILE_DIR=$(TILE_DIR) LIB_DIR=$(LIB_DIR) SDC=$(TILE_SDC) \
  NETLIST=$(SYNTH_DIR)/nma_tile.v

$(STAMP_DIR)/tile-%.sum: flow/tile/%.tcl $(COMMON_TCL) $(TILE_SDC) FORCE
	$(stamp)

define tile_stage
$(TILE_DIR)/$(1).odb: $(STAMP_DIR)/tile-$(2).sum $(3) | $(RUNTIME_LIBS)
	@mkdir -p $(TILE_DIR)
	$(TILE_ENV) STAGE=$(1) $(OPENROAD) flow/tile/$(2).tcl 2>&1 | tee $(TILE_DIR)/$(1).log
endef

$(eval $(call tile_stage,1_floorplan,floorplan,$(SYNTH_DIR)/nma_tile.v))
$(eval $(call tile_stage,2_scan,scan_swap,$(TILE_DIR)/1_floorplan.odb))
$(eval $(call tile_stage,3_pdn,pdn,$(TILE_DIR)/2_scan.odb))
$(eval $(call tile_stage,4_global_place,global_place,$(TILE_DIR)/3_pdn.odb))
$(eval $(call tile_stage,5_place,place,$(TILE_DIR)/4_global_place.odb))

tile-floorplan: $(TILE_DIR)/3_pdn.odb
tile-global-place: $(TILE_DIR)/4_global_place.odb
tile-place: $(TILE_DIR)/5_place.odb

# Abstract and timing views, one session a corner
# The views come from the furthest stage that the tile has reached: the
# final database with its SPEF, else the global route (estimated from a
# global route made again in each view's session), else the clock tree,
# else the placement.
TILE_VIEW_DB ?= $(firstword $(wildcard $(TILE_DIR)/final.odb $(TILE_DIR)/7_groute.odb $(TILE_DIR)/6_cts.odb) $(TILE_DIR)/5_place.odb)
TILE_VIEW_SPEF ?= $(if $(filter %/final.odb,$(TILE_VIEW_DB)),$(TILE_ROUTED).spef)
TILE_VIEW_ENV = VIEW_DB=$(TILE_VIEW_DB) VIEW_SPEF=$(TILE_VIEW_SPEF)

$(STAMP_DIR)/tile-view-source.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(TILE_VIEW_DB) $(TILE_VIEW_SPEF)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMP_DIR)/tile-abstract.sum: flow/tile/abstract.tcl flow/tile/route_layers.tcl $(COMMON_TCL) constraints/nma_tile_func.sdc \
  scripts/clock_report.tcl scripts/port_registers.tcl \
  $(STAMP_DIR)/tile-view-source.txt FORCE
	$(stamp)

# Each view is written beside its file and replaces it only when its
# content differs, so that the top's stages rerun on a changed view and not
# on a new date; the .built file keeps the date of the last writing.
define keep_if_same
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
	@touch $(1).built
endef

$(TILE_DIR)/nma_tile.lef.built: $(TILE_VIEW_DB) $(STAMP_DIR)/tile-abstract.sum | $(RUNTIME_LIBS)
	$(TILE_ENV) $(TILE_VIEW_ENV) VIEW=lef VIEW_OUT=$(TILE_DIR)/nma_tile.lef.new \
	  $(OPENROAD) flow/tile/abstract.tcl 2>&1 | tee $(TILE_DIR)/abstract_lef.log
	$(call keep_if_same,$(TILE_DIR)/nma_tile.lef)

$(TILE_DIR)/nma_tile_%.lib.built: $(TILE_VIEW_DB) $(STAMP_DIR)/tile-abstract.sum | $(RUNTIME_LIBS)
	$(TILE_ENV) $(TILE_VIEW_ENV) VIEW=lib CORNER=$* VIEW_OUT=$(TILE_DIR)/nma_tile_$*.lib.new \
	  $(OPENROAD) flow/tile/abstract.tcl 2>&1 | tee $(TILE_DIR)/abstract_$*.log
	$(call keep_if_same,$(TILE_DIR)/nma_tile_$*.lib)

$(TILE_DIR)/nma_tile.lef: $(TILE_DIR)/nma_tile.lef.built ;
$(TILE_DIR)/nma_tile_%.lib: $(TILE_DIR)/nma_tile_%.lib.built ;

tile-abstract: $(TILE_DIR)/nma_tile.lef $(TILE_DIR)/nma_tile_SS.lib $(TILE_DIR)/nma_tile_TT.lib $(TILE_DIR)/nma_tile_FF.lib

# Layout picture of the placed tile (Qt draws off screen)
tile-picture: $(TILE_DIR)/5_place.odb
	QT_QPA_PLATFORM=offscreen ODB=$< PICTURE=$(TILE_DIR)/nma_tile_place.png \
	  $(OPENROAD) flow/tile/picture.tcl 2>&1 | tee $(TILE_DIR)/picture.log
	test -s $(TILE_DIR)/nma_tile_place.png

# CI: the tile through global placement, in both modes
ci-tile: $(TILE_DIR)/4_global_place.odb | $(RUNTIME_LIBS)
	for mode in func shift; do \
	  $(TILE_ENV) SDC=constraints/nma_tile_$$mode.sdc ODB=$(TILE_DIR)/4_global_place.odb \
	    timeout 600 $(OPENROAD) flow/tile/ci_checks.tcl 2>&1 | tee $(TILE_DIR)/ci_$$mode.log || exit 1; \
	done

clean-tile:
	rm -rf $(TILE_DIR) $(STAMP_DIR)/tile-*

# CI: the bench, its mutants and coverage, the unit proofs, the tile through placement with its views,
# the early sign-off of both levels, and the tile's floorplan check
SIGNOFF_OUT := $(BUILD)/signoff
ci:
	signoff run signoff/nma_top.toml --only lock,design,bench,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/ci_function
	signoff run signoff/nma_top.toml --only coverage -j $(THREADS) --out $(SIGNOFF_OUT)/ci_coverage
	tests/unit/run_proofs.sh
	$(MAKE) ci-tile tile-place tile-abstract synth-top macro-lib
	signoff run signoff/nma_tile.toml --early $(TILE_DIR)/5_place.odb -j $(THREADS) --out $(SIGNOFF_OUT)/ci_early_tile
	signoff run signoff/nma_top.toml --early $(SYNTH_DIR)/nma_top.v -j $(THREADS) --out $(SIGNOFF_OUT)/ci_early_top
	$(MAKE) check-floorplan-tile

.PHONY: libs synth-tile synth-top tile-floorplan tile-global-place tile-place tile-abstract tile-picture ci-tile clean-tile ci FORCE

-include flow/top.mk
-include flow/tile_back.mk
-include flow/scan.mk
-include flow/top_back.mk
-include flow/top_scan.mk
-include flow/checks.mk
-include flow/signoff.mk
include flow/handoff.mk
